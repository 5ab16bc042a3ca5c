SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

CORR := build/acq_corr
corr_rtl = rtl/acq_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/fft/*.sv rtl/corr/*.sv))
corr_sdc := flow/constraints/acq_corr.sdc
corr_common := flow/acq_corr/settings.tcl flow/common/views.tcl flow/common/block_diodes.tcl

corr_views := $(CORR)/abstract/acq_corr.lef $(foreach corner,slow typ fast,$(CORR)/abstract/acq_corr_$(corner).lib)

.PHONY: corr-ports corr-ports-negative corr-image ci signoff corr-synth corr-floorplan corr-place corr-abstract ci-corr corr-early corr-check-floorplan \
  corr-check-floorplan-negative corr-cts corr-route corr-final corr-gds corr-scan-sim corr-scan-sim-negative FORCE

# continuous integration
ci:
	bash scripts/ci.sh

# every level to GDS, the sign-off runs and the project's own checks
signoff:
	bash scripts/signoff.sh

corr-synth: $(CORR)/1_synth.v
corr-floorplan: $(CORR)/2_5_pdn.odb
corr-place: $(CORR)/3_3_detail_place.odb $(CORR)/reports/3_place_timing.rpt
corr-abstract: $(corr_views)
corr-cts: $(CORR)/4_1_cts.odb
corr-route: $(CORR)/5_2_detail_route.odb
corr-final: $(CORR)/6_final.odb $(CORR)/reports/6_final_timing.rpt
corr-gds: $(CORR)/6_final.gds

# content stamps
# a stamp is rewritten only when the hashes of its inputs change, so a fresh checkout or a touched file
# rebuilds nothing that its content does not need
# the new hash gets a name of its own, since two makes can weigh one stamp at once
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
$(eval $(call corr_stage,2_5_pdn,pdn,$(CORR)/2_4_scan.odb flow/common/supply_pins.tcl))
$(eval $(call corr_stage,3_1_global_place,global_place,$(CORR)/2_5_pdn.odb scripts/scan_stitch.tcl flow/common/spares.tcl))
$(eval $(call corr_stage,3_2_resize,resize,$(CORR)/3_1_global_place.odb))
$(eval $(call corr_stage,3_3_detail_place,detail_place,$(CORR)/3_2_resize.odb flow/common/spare_list.tcl))
$(eval $(call corr_stage,4_1_cts,cts,$(CORR)/3_3_detail_place.odb flow/acq_corr/ports.tcl flow/common/spare_list.tcl))
$(eval $(call corr_stage,5_1_global_route,global_route,$(CORR)/4_1_cts.odb flow/acq_corr/ports.tcl flow/common/block_ties.tcl))
$(eval $(call corr_stage,5_2_detail_route,detail_route,$(CORR)/5_1_global_route.odb))
$(eval $(call corr_stage,5_3_eco_slew,eco_slew,$(CORR)/5_2_detail_route.odb flow/acq_corr/write_spef.tcl \
  flow/acq_corr/extract.tcl flow/acq_engine/reroute.tcl flow/common/slow_edges.tcl))
$(eval $(call corr_stage,6_final,final,$(CORR)/5_3_eco_slew.odb))

# routed timing
$(CORR)/reports/6_final_timing.rpt: $(CORR)/6_final.odb flow/acq_corr/report_final.tcl flow/acq_corr/extract.tcl
	$(OPENROAD) flow/acq_corr/report_final.tcl 2>&1 | tee $(CORR)/logs/6_report.log

# scan shift through every chain of the routed netlist
corr-scan-sim: $(CORR)/6_final.odb
	python3 scripts/scan_shift_sim.py $(CORR)/6_final.v $(CORR)/scan_chains.txt $(CORR)/scan_sim 2>&1 | tee $(CORR)/logs/scan_sim.log

# the shift must fail on a chain that is one flop short
corr-scan-sim-negative: $(CORR)/6_final.odb
	! python3 scripts/scan_shift_sim.py $(CORR)/6_final.v $(CORR)/scan_chains.txt $(CORR)/scan_sim_negative --bypass 2 2>&1 \
	  | tee $(CORR)/logs/scan_sim_negative.log
	grep -q "^FAIL chain 2: " $(CORR)/logs/scan_sim_negative.log

# port isolation of the routed partition
corr-ports: $(CORR)/6_final.odb
	CHECK_PORTS_DB=$< $(OPENROAD) scripts/check_ports.tcl 2>&1 | tee $(CORR)/logs/ports.log
	grep -q "^port isolation: pass$$" $(CORR)/logs/ports.log

# the check must fail where an internal load shares the net ahead of a port buffer
corr-ports-negative: $(CORR)/6_final.odb
	! CHECK_PORTS_DB=$< CHECK_PORTS_DOCTOR='scan_out_o[3]' $(OPENROAD) scripts/check_ports.tcl 2>&1 \
	  | tee $(CORR)/logs/ports_negative.log
	grep -q "^FAIL scan_out_o\[3\]: port buffer .* shares its input" $(CORR)/logs/ports_negative.log
	grep -q "^port isolation: FAIL$$" $(CORR)/logs/ports_negative.log

# layout stream
$(CORR)/6_final.gds: $(CORR)/6_final.odb flow/acq_corr/stream.py
	klayout -zz -rd design=acq_corr -rd in_def=$(CORR)/6_final.def -rd out_gds=$@ -r flow/acq_corr/stream.py 2>&1 | tee $(CORR)/logs/6_stream.log

# placement timing
$(CORR)/stamps/3_4_report: $(CORR)/3_3_detail_place.odb flow/acq_corr/report_place.tcl $(corr_common) $(corr_sdc) FORCE
	$(stamp)

$(CORR)/reports/3_place_timing.rpt: $(CORR)/stamps/3_4_report
	$(OPENROAD) flow/acq_corr/report_place.tcl 2>&1 | tee $(CORR)/logs/3_4_report.log

# layout picture
corr-image: $(CORR)/acq_corr_placed.png $(CORR)/acq_corr_routed.png

$(CORR)/acq_corr_placed.png: $(CORR)/3_3_detail_place.odb flow/acq_corr/image.tcl
	IMAGE_STAGE=3_3_detail_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/acq_corr/image.tcl 2>&1 \
	  | tee $(CORR)/logs/image_placed.log

$(CORR)/acq_corr_routed.png: $(CORR)/6_final.odb flow/acq_corr/image.tcl
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/acq_corr/image.tcl 2>&1 \
	  | tee $(CORR)/logs/image_routed.log

# abstract for the top
# the landing checks take it from the placed partition, so that the top's placement need not wait for routing
CORR_ABSTRACT_STAGE ?= 6_final
$(CORR)/stamps/abstract: $(CORR)/$(CORR_ABSTRACT_STAGE).odb flow/acq_corr/abstract.tcl flow/acq_corr/fold_ocv.py flow/acq_corr/extract.tcl $(corr_common) \
  $(corr_sdc) FORCE
	$(stamp)

$(CORR)/abstract/acq_corr_%.lib: $(CORR)/stamps/abstract
	ABSTRACT_STAGE=$(CORR_ABSTRACT_STAGE) ABSTRACT_CORNER=$* $(OPENROAD) flow/acq_corr/abstract.tcl 2>&1 \
	  | tee $(CORR)/logs/abstract_$*.log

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
include scripts/scan.mk scripts/flat.mk scripts/boundary.mk scripts/targets.mk scripts/antenna.mk scripts/tests.mk scripts/handoff.mk
