TOP ?= build/acq_engine
export TOP_BUILD := $(TOP)
top_rtl = rtl/acq_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/fft/*.sv rtl/top/*.sv)) views/rf_frontend/rf_frontend.sv
top_sdc := flow/constraints/acq_engine.sdc
top_common := flow/acq_engine/settings.tcl flow/acq_engine/views.tcl flow/common/views.tcl flow/common/block_diodes.tcl
top_views := views/rf_frontend/rf_frontend.lef $(foreach corner,slow typ fast,views/rf_frontend/rf_frontend_$(corner).lib) \
  $(corr_views)

.PHONY: ci-top-negative top-synth top-floorplan top-place top-image ci-top top-early top-check-floorplan \
  top-check-floorplan-negative top-cts top-route top-final top-gds

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_5_pdn.odb
top-place: $(TOP)/3_3_detail_place.odb $(TOP)/reports/3_place_timing.rpt
top-image: $(TOP)/acq_engine_placed.png $(TOP)/acq_engine_routed.png
top-cts: $(TOP)/4_3_shift_hold.odb
top-route: $(TOP)/5_2_detail_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/reports/6_final_timing.rpt
top-gds: $(TOP)/6_final.gds

# synthesis
# the partitions are black boxes, so the top's netlist waits for their abstract
orfs_top = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/acq_engine/config.mk) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(abspath $(TOP)/orfs) RESULTS_DIR=$(abspath $(TOP)/orfs/results) \
  LOG_DIR=$(abspath $(TOP)/orfs/logs) REPORTS_DIR=$(abspath $(TOP)/orfs/reports) \
  OBJECTS_DIR=$(abspath $(TOP)/orfs/objects)

$(TOP)/stamps/1_synth: $(top_rtl) $(top_sdc) flow/acq_engine/config.mk $(top_views) FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	rm -rf $(TOP)/orfs
	$(orfs_top) $(abspath $(TOP)/orfs/results/1_2_yosys.v)
	cp $(TOP)/orfs/results/1_2_yosys.v $@

# own stages
# top_stage: database, script, input
define top_stage
$(TOP)/stamps/$(1): $(3) flow/acq_engine/$(2).tcl $(top_common) $(top_views) $(top_sdc) FORCE
	$$(stamp)

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs
	$(OPENROAD) flow/acq_engine/$(2).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP)/1_synth.v))
$(eval $(call top_stage,2_2_macros,macros,$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_pins,pins,$(TOP)/2_2_macros.odb))
$(eval $(call top_stage,2_4_scan,scan,$(TOP)/2_3_pins.odb))
$(eval $(call top_stage,2_5_pdn,pdn,$(TOP)/2_4_scan.odb flow/common/supply_pins.tcl))
$(eval $(call top_stage,3_1_global_place,global_place,$(TOP)/2_5_pdn.odb flow/acq_engine/scan_stitch.tcl flow/common/spares.tcl))
$(eval $(call top_stage,3_2_resize,resize,$(TOP)/3_1_global_place.odb))
$(eval $(call top_stage,3_3_detail_place,detail_place,$(TOP)/3_2_resize.odb flow/common/spare_list.tcl))
$(eval $(call top_stage,4_1_cts,cts,$(TOP)/3_3_detail_place.odb))
$(eval $(call top_stage,4_2_balance,balance,$(TOP)/4_1_cts.odb flow/acq_engine/clock_tree.tcl flow/common/spare_list.tcl))
$(eval $(call top_stage,4_3_shift_hold,shift_hold,$(TOP)/4_2_balance.odb))
$(eval $(call top_stage,5_1_global_route,global_route,$(TOP)/4_3_shift_hold.odb flow/common/block_ties.tcl))
$(eval $(call top_stage,5_2_detail_route,detail_route,$(TOP)/5_1_global_route.odb))
top_close := flow/acq_engine/close.tcl flow/acq_engine/reroute.tcl flow/acq_engine/write_corner_spef.tcl \
  flow/acq_corr/extract.tcl
$(eval $(call top_stage,5_3_eco_func,eco_func,$(TOP)/5_2_detail_route.odb flow/acq_engine/eco.tcl $(top_close)))
$(eval $(call top_stage,5_4_eco_shift,eco_shift,$(TOP)/5_3_eco_func.odb flow/acq_engine/eco.tcl $(top_close)))
$(eval $(call top_stage,5_5_eco_slew,eco_slew,$(TOP)/5_4_eco_shift.odb flow/acq_engine/write_spef.tcl \
  flow/acq_corr/extract.tcl flow/acq_engine/clock_tree.tcl flow/acq_engine/reroute.tcl flow/common/slow_edges.tcl \
  flow/acq_engine/write_corner_spef.tcl flow/acq_engine/block_loads.tcl))
$(eval $(call top_stage,5_6_close_func_slow,close_func_slow,$(TOP)/5_5_eco_slew.odb $(top_close)))
$(eval $(call top_stage,5_7_close_func_fast,close_func_fast,$(TOP)/5_6_close_func_slow.odb $(top_close)))
$(eval $(call top_stage,5_8_close_shift_slow,close_shift_slow,$(TOP)/5_7_close_func_fast.odb $(top_close)))
$(eval $(call top_stage,5_9_close_shift_fast,close_shift_fast,$(TOP)/5_8_close_shift_slow.odb $(top_close)))
$(eval $(call top_stage,5_10_clock_pins,clock_pins,$(TOP)/5_9_close_shift_fast.odb flow/acq_engine/reroute.tcl \
  flow/acq_engine/write_corner_spef.tcl flow/acq_corr/extract.tcl))
$(eval $(call top_stage,6_final,final,$(TOP)/5_10_clock_pins.odb))

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# routed timing and clock tree
$(TOP)/reports/6_final_timing.rpt: $(TOP)/6_final.odb flow/acq_engine/report_final.tcl
	$(OPENROAD) flow/acq_engine/report_final.tcl 2>&1 | tee $(TOP)/logs/6_report.log

# layout stream
# the partition's routed layout goes in under its abstract, and the front-end macro keeps the pins of its view
# the database is a prerequisite as well, since make does not see the DEF change when the final stage rewrites it
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/6_final.odb flow/acq_engine/stream.py $(CORR)/6_final.gds \
  $(CORR)/abstract/acq_corr.lef
	klayout -zz -rd design=acq_engine -rd in_def=$< -rd out_gds=$@ -rd partition_gds=$(CORR)/6_final.gds \
	  -rd partition_lef=$(CORR)/abstract/acq_corr.lef -rd front_end_lef=views/rf_frontend/rf_frontend.lef \
	  -r flow/acq_engine/stream.py 2>&1 | tee $(TOP)/logs/6_stream.log

# placement timing
$(TOP)/stamps/3_4_report: $(TOP)/3_3_detail_place.odb flow/acq_engine/report_place.tcl $(top_common) $(top_views) \
  $(top_sdc) FORCE
	$(stamp)

$(TOP)/reports/3_place_timing.rpt: $(TOP)/stamps/3_4_report
	$(OPENROAD) flow/acq_engine/report_place.tcl 2>&1 | tee $(TOP)/logs/3_4_report.log

# picture for the documents
$(TOP)/acq_engine_placed.png: $(TOP)/3_3_detail_place.odb flow/acq_engine/image.tcl
	IMAGE_STAGE=3_3_detail_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/acq_engine/image.tcl 2>&1 \
	  | tee $(TOP)/logs/image_placed.log

$(TOP)/acq_engine_routed.png: $(TOP)/6_final.odb flow/acq_engine/image.tcl
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/acq_engine/image.tcl 2>&1 \
	  | tee $(TOP)/logs/image_routed.log

# checks
ci-top: $(TOP)/3_1_global_place.odb
	for mode in flow func shift; do \
	  CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) scripts/check_top_flow.tcl 2>&1 | tee $(TOP)/logs/ci_$$mode.log || exit 1; \
	done

# the check must fail on constraints that leave the resets into the partitions unclocked
ci-top-negative: $(TOP)/3_1_global_place.odb
	sed '/^set_input_delay 0.0 -clock ring_clk $$reset_ports$$/d' $(top_sdc) > $(TOP)/negative_unclocked_resets.sdc
	! cmp -s $(top_sdc) $(TOP)/negative_unclocked_resets.sdc
	! CHECK_DB=$< CHECK_MODE=func CHECK_SDC=$(TOP)/negative_unclocked_resets.sdc $(OPENROAD) scripts/check_top_flow.tcl \
	  2>&1 | tee $(TOP)/logs/ci_negative.log
	grep -q "^FAIL unconstrained endpoint u_corr.*_rst_ni" $(TOP)/logs/ci_negative.log

top-early: $(TOP)/3_1_global_place.odb
	signoff run signoff/acq_engine.toml --early $<

top-check-floorplan: $(TOP)/3_3_detail_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log

# the floorplan check must refuse a lower spectrum RAM that is not mirrored
top-check-floorplan-negative: $(TOP)/3_3_detail_place.odb
	$(OPENROAD) scripts/top_unmirror_ram.tcl
	! CHECK_DB=$(TOP)/negative/3_3_unmirrored_ram.odb $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 \
	  | tee $(TOP)/logs/check_floorplan_negative.log
	grep -q "^FAIL  orientation .* faces south, wanted north" $(TOP)/logs/check_floorplan_negative.log
