SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

CORR := build/acq_corr
corr_rtl = rtl/acq_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/fft/*.sv rtl/corr/*.sv))
corr_sdc := flow/constraints/acq_corr.sdc
corr_common := flow/acq_corr/settings.tcl flow/common/views.tcl

corr_views := $(CORR)/abstract/acq_corr.lef $(foreach corner,slow typ fast,$(CORR)/abstract/acq_corr_$(corner).lib)

.PHONY: corr-image ci corr-synth corr-floorplan corr-place corr-abstract ci-corr corr-early corr-check-floorplan \
  corr-check-floorplan-negative FORCE

# continuous integration
ci: ci-corr corr-early corr-check-floorplan
	signoff run signoff/acq_corr.toml --only lock,design,bench
	signoff run signoff/acq_engine.toml --only lock,design,bench

corr-synth: $(CORR)/1_synth.v
corr-floorplan: $(CORR)/2_5_pdn.odb
corr-place: $(CORR)/3_3_detail_place.odb $(CORR)/reports/3_place_timing.rpt
corr-abstract: $(corr_views)

# content stamps
# a stamp is rewritten only when the hashes of its inputs change, so a fresh checkout or a touched file
# rebuilds nothing that its content does not need
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
orfs_corr = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/acq_corr/config.mk) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(CORR)/orfs) RESULTS_DIR=$(abspath $(CORR)/orfs/results) \
  LOG_DIR=$(abspath $(CORR)/orfs/logs) REPORTS_DIR=$(abspath $(CORR)/orfs/reports) \
  OBJECTS_DIR=$(abspath $(CORR)/orfs/objects)

$(CORR)/stamps/1_synth: $(corr_rtl) flow/acq_corr/config.mk FORCE
	$(stamp)

$(CORR)/1_synth.v: $(CORR)/stamps/1_synth
	rm -rf $(CORR)/orfs
	$(orfs_corr) $(abspath $(CORR)/orfs/results/1_2_yosys.v)
	cp $(CORR)/orfs/results/1_2_yosys.v $@

# own stages
# corr_stage: database, script, input
define corr_stage
$(CORR)/stamps/$(1): $(3) flow/acq_corr/$(2).tcl $(corr_common) $(corr_sdc) FORCE
	$$(stamp)

$(CORR)/$(1).odb: $(CORR)/stamps/$(1)
	@mkdir -p $(CORR)/logs
	$(OPENROAD) flow/acq_corr/$(2).tcl 2>&1 | tee $(CORR)/logs/$(1).log
endef

$(eval $(call corr_stage,2_1_floorplan,floorplan,$(CORR)/1_synth.v))
$(eval $(call corr_stage,2_2_macros,macros,$(CORR)/2_1_floorplan.odb))
$(eval $(call corr_stage,2_3_pins,pins,$(CORR)/2_2_macros.odb))
$(eval $(call corr_stage,2_4_scan,scan,$(CORR)/2_3_pins.odb))
$(eval $(call corr_stage,2_5_pdn,pdn,$(CORR)/2_4_scan.odb))
$(eval $(call corr_stage,3_1_global_place,global_place,$(CORR)/2_5_pdn.odb))
$(eval $(call corr_stage,3_2_resize,resize,$(CORR)/3_1_global_place.odb))
$(eval $(call corr_stage,3_3_detail_place,detail_place,$(CORR)/3_2_resize.odb))

# placement timing
$(CORR)/stamps/3_4_report: $(CORR)/3_3_detail_place.odb flow/acq_corr/report_place.tcl $(corr_common) $(corr_sdc) FORCE
	$(stamp)

$(CORR)/reports/3_place_timing.rpt: $(CORR)/stamps/3_4_report
	$(OPENROAD) flow/acq_corr/report_place.tcl 2>&1 | tee $(CORR)/logs/3_4_report.log

# layout picture
corr-image: $(CORR)/acq_corr_placed.png

$(CORR)/acq_corr_placed.png: $(CORR)/3_3_detail_place.odb flow/acq_corr/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/acq_corr/image.tcl 2>&1 | tee $(CORR)/logs/image.log

# abstract for the top
$(CORR)/stamps/abstract: $(CORR)/3_3_detail_place.odb flow/acq_corr/abstract.tcl $(corr_common) $(corr_sdc) FORCE
	$(stamp)

$(CORR)/abstract/acq_corr_%.lib: $(CORR)/stamps/abstract
	ABSTRACT_CORNER=$* $(OPENROAD) flow/acq_corr/abstract.tcl 2>&1 | tee $(CORR)/logs/abstract_$*.log

$(CORR)/abstract/acq_corr.lef: $(CORR)/abstract/acq_corr_slow.lib

# checks
ci-corr: $(CORR)/3_1_global_place.odb
	for mode in flow func shift; do \
	  CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) scripts/check_corr_flow.tcl 2>&1 | tee $(CORR)/logs/ci_$$mode.log || exit 1; \
	done

corr-early: $(CORR)/3_1_global_place.odb
	signoff run signoff/acq_corr.toml --early $<

corr-check-floorplan: $(CORR)/3_3_detail_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CORR)/logs/check_floorplan.log

# the floorplan check must refuse a bank that faces the die edge
corr-check-floorplan-negative: $(CORR)/3_3_detail_place.odb
	$(OPENROAD) scripts/turn_bank.tcl
	! CHECK_DB=$(CORR)/negative/3_3_turned_bank.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CORR)/logs/check_floorplan_negative.log
	grep -q "^FAIL  orientation .* faces west, wanted on the west edge facing east" $(CORR)/logs/check_floorplan_negative.log
include flow/acq_engine/acq_engine.mk
