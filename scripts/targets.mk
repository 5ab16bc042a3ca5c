TARGETS := build/targets
TARGET_CORR_DB ?= $(CORR)/6_final.odb
TARGET_TOP_DB ?= $(TOP)/6_final.odb
DROP_CORR ?= build/signoff/acq_corr
DROP_TOP ?= build/signoff/acq_engine

.PHONY: utilization utilization-negative channels channels-negative drop-split drop-split-negative vdda-density \
  vdda-density-negative stage-cells stage-cells-negative spares spares-negative slews slews-negative \
  spare-images rebuild-compare rebuild-compare-negative stage-timing

# the layouts are read as they stand, so these targets never start a rebuild of either level

# utilization of both levels, at the floorplan and on the final layout
utilization:
	@mkdir -p $(TARGETS)
	status=0; \
	for level in partition top; do \
	  if [ $$level = partition ]; then dir=$(CORR); final=$(TARGET_CORR_DB); else dir=$(TOP); final=$(TARGET_TOP_DB); fi; \
	  UTILIZATION_STAGE=freeze UTILIZATION_LEVEL=$$level UTILIZATION_DB=$$dir/2_2_macros.odb $(OPENROAD) \
	    scripts/utilization.tcl 2>&1 | tee $(TARGETS)/utilization_$$level.log || status=1; \
	  UTILIZATION_STAGE=final UTILIZATION_LEVEL=$$level UTILIZATION_DB=$$final $(OPENROAD) \
	    scripts/utilization.tcl 2>&1 | tee -a $(TARGETS)/utilization_$$level.log || status=1; \
	done; \
	exit $$status

# the check must refuse a partition with a fourth SRAM, and a top whose partitions it cannot find
utilization-negative:
	@mkdir -p $(TARGETS)
	$(OPENROAD) scripts/crowd_partition.tcl
	! UTILIZATION_STAGE=freeze UTILIZATION_LEVEL=partition UTILIZATION_DB=$(TARGETS)/negative/crowded_partition.odb \
	  $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(TARGETS)/utilization_negative.log
	grep -q "^FAIL  utilization partition: [0-9.]*% at the floorplan" $(TARGETS)/utilization_negative.log
	! UTILIZATION_STAGE=freeze UTILIZATION_LEVEL=top UTILIZATION_DB=$(TARGET_CORR_DB) $(OPENROAD) \
	  scripts/utilization.tcl 2>&1 | tee $(TARGETS)/utilization_unmeasured.log
	grep -q "^FAIL  utilization top: 0 partitions" $(TARGETS)/utilization_unmeasured.log

# channels between the partitions
channels:
	@mkdir -p $(TARGETS)
	CHANNELS_DB=$(TARGET_TOP_DB) $(OPENROAD) scripts/channels.tcl 2>&1 | tee $(TARGETS)/channels.log

channels-negative:
	@mkdir -p $(TARGETS)
	$(OPENROAD) scripts/fill_channel.tcl
	! CHANNELS_DB=$(TARGETS)/negative/filled_channels.odb $(OPENROAD) scripts/channels.tcl 2>&1 \
	  | tee $(TARGETS)/channels_negative.log
	grep -q "^FAIL  u_corr0-u_corr1: [0-9.]* um wide" $(TARGETS)/channels_negative.log
	grep -q "^FAIL  u_corr1-u_corr2: 1 instances channel_buffer" $(TARGETS)/channels_negative.log
	grep -q "^FAIL  u_corr2-u_corr3: 1 signal nets routed through it channel_wire" $(TARGETS)/channels_negative.log

# static drop shared between the levels
drop-split:
	@mkdir -p $(TARGETS)
	python3 scripts/drop_split.py $(DROP_CORR) $(DROP_TOP) 2>&1 | tee $(TARGETS)/drop_split.log

# the check must refuse a partition over its share, a sum over the limit and a top without a VDDA figure
raise_partition_vdd := (.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= sub("^[0-9.eE+-]+ %"; "1.2 %")
raise_top_vdd := (.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= sub("^[0-9.eE+-]+ %"; "1.9 %")

drop-split-negative:
	rm -rf $(TARGETS)/negative/drop
	mkdir -p $(TARGETS)/negative/drop/partition $(TARGETS)/negative/drop/top/ir
	jq '$(raise_partition_vdd)' $(DROP_CORR)/report.json > $(TARGETS)/negative/drop/partition/report.json
	jq '$(raise_top_vdd) | del(.checks.ir.items[] | select(.name == "drop/VDDA"))' \
	  $(DROP_TOP)/report.json > $(TARGETS)/negative/drop/top/report.json
	cp $(DROP_TOP)/ir/*.log $(DROP_TOP)/ir/*.tcl $(TARGETS)/negative/drop/top/ir/
	rm $(TARGETS)/negative/drop/top/ir/VDDA.*
	! python3 scripts/drop_split.py $(TARGETS)/negative/drop/partition $(TARGETS)/negative/drop/top 2>&1 \
	  | tee $(TARGETS)/drop_split_negative.log
	grep -q "^FAIL  VDD in the partition: 1.2000%, share 1.0%" $(TARGETS)/drop_split_negative.log
	grep -q "^FAIL  VDD in all: 3.1000%, limit 3.0%" $(TARGETS)/drop_split_negative.log
	grep -q "^FAIL  .*/top/report.json: no drop figure for VDDA" $(TARGETS)/drop_split_negative.log

# current density on the analog supply
vdda-density:
	@mkdir -p $(TARGETS)
	DENSITY_DB=$(TARGET_TOP_DB) $(OPENROAD) scripts/vdda_density.tcl 2>&1 | tee $(TARGETS)/vdda_density.log

vdda-density-negative:
	@mkdir -p $(TARGETS)
	$(OPENROAD) scripts/weaken_analog_straps.tcl
	! DENSITY_DB=$(TARGETS)/negative/weak_analog_straps.odb $(OPENROAD) scripts/vdda_density.tcl 2>&1 \
	  | tee $(TARGETS)/vdda_density_negative.log
	grep -q "^FAIL  VDDA VDDA_2: worst strap 0.80 um on TopMetal2" $(TARGETS)/vdda_density_negative.log
	grep -q "^FAIL  VSSA VSSA_2: worst via group 1 cuts on TopVia2" $(TARGETS)/vdda_density_negative.log

# cells that each stage adds at both levels
stage_corr := 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_pdn 3_1_global_place 3_2_resize 3_3_detail_place 4_1_cts \
  5_1_global_route 5_2_detail_route 5_3_eco_slew 6_final
stage_top := 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_pdn 3_1_global_place 3_2_resize 3_3_detail_place 4_1_cts \
  4_2_balance 4_3_shift_hold 5_1_global_route 5_2_detail_route 5_3_eco_func 5_4_eco_shift 5_5_eco_slew \
  5_6_close_func_slow 5_7_close_func_fast 5_8_close_shift_slow 5_9_close_shift_fast 5_10_clock_pins 6_final
stage_dbs := $(foreach stage,$(stage_corr),partition:$(CORR)/$(stage).odb) $(foreach stage,$(stage_top),top:$(TOP)/$(stage).odb)

stage-cells:
	@mkdir -p $(TARGETS)
	STAGE_CELLS_DBS="$(stage_dbs)" STAGE_CELLS_OUT=build/stage_cells.txt $(OPENROAD) scripts/stage_cells.tcl 2>&1 \
	  | tee $(TARGETS)/stage_cells.log

# the count must refuse a truncated database and a missing one
stage_negative := $(TARGETS)/negative/stage_cells

stage-cells-negative:
	rm -rf $(stage_negative)
	mkdir -p $(stage_negative)
	head -c 100000 $(CORR)/2_2_macros.odb > $(stage_negative)/2_2_macros.odb
	! STAGE_CELLS_DBS="partition:$(CORR)/2_1_floorplan.odb partition:$(stage_negative)/2_2_macros.odb \
	  partition:$(stage_negative)/2_3_pins.odb" STAGE_CELLS_OUT=$(stage_negative)/stage_cells.txt \
	  $(OPENROAD) scripts/stage_cells.tcl 2>&1 | tee $(TARGETS)/stage_cells_negative.log
	grep -q "^FAIL  partition 2_2_macros: .* is unreadable" $(TARGETS)/stage_cells_negative.log
	grep -q "^FAIL  partition 2_3_pins: .* is missing" $(TARGETS)/stage_cells_negative.log
	test ! -e $(stage_negative)/stage_cells.txt

# spare cells of both levels against their places after legalization
spares:
	@mkdir -p $(TARGETS)
	status=0; \
	for level in partition top; do \
	  if [ $$level = partition ]; then dir=$(CORR); final=$(TARGET_CORR_DB); else dir=$(TOP); final=$(TARGET_TOP_DB); fi; \
	  SPARES_LEVEL=$$level SPARES_DB=$$final SPARES_PLACED=$$dir/spares_placed.tsv $(OPENROAD) scripts/check_spares.tcl \
	    2>&1 | tee $(TARGETS)/spares_$$level.log || status=1; \
	done; \
	exit $$status

# the check must refuse a removed spare and a floating spare input
spares-negative:
	@mkdir -p $(TARGETS)
	! SPARES_LEVEL=partition SPARES_DB=$(TARGET_CORR_DB) SPARES_PLACED=$(CORR)/spares_placed.tsv \
	  SPARES_DOCTOR=remove:spare_03_nand2_0 $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(TARGETS)/spares_removed.log
	grep -q "^FAIL  spare_03_nand2_0: removed" $(TARGETS)/spares_removed.log
	! SPARES_LEVEL=top SPARES_DB=$(TARGET_TOP_DB) SPARES_PLACED=$(TOP)/spares_placed.tsv \
	  SPARES_DOCTOR=float:spare_05_nor2_1/B $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(TARGETS)/spares_floating.log
	grep -q "^FAIL  spare_05_nor2_1/B: floating" $(TARGETS)/spares_floating.log

# transitions on every pin of both levels' clock trees against the constraints' clock limit, with the worst data pin
# beside them, each mode and corner in a session of its own on sign-off's extraction of that corner; the top reads
# the partition's views that sign-off gives it
slew_corners := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
SLEW_ABSTRACT ?= $(CORR)/abstract

slews:
	@mkdir -p $(TARGETS)
	printf "level\tmode\tcorner\tkind\tpins\theld\tunread\tworst_ns\tlimit_ns\tpin\n" > $(TARGETS)/slews.tsv
	failed=0; \
	for level in partition top; do \
	  if [ $$level = partition ]; then database=$(TARGET_CORR_DB); drop=$(DROP_CORR); \
	  else database=$(TARGET_TOP_DB); drop=$(DROP_TOP); fi; \
	  for entry in $(slew_corners); do \
	    corner=$${entry%%:*}; \
	    for mode in func shift; do \
	      SLEW_LEVEL=$$level SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_DB=$$database \
	        SLEW_PARASITICS=$$drop/parasitics/$${entry#*:}.spef SLEW_ABSTRACT=$(SLEW_ABSTRACT) \
	        SLEW_OUT=$(TARGETS)/slews.tsv $(OPENROAD) scripts/slew_report.tcl 2>&1 \
	        | tee $(TARGETS)/slews_$${level}_$${mode}_$$corner.log || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	cat $(TARGETS)/slews.tsv; \
	rows=$$(tail -n +2 $(TARGETS)/slews.tsv | wc -l); \
	if [ $$rows -ne 24 ]; then echo "FAIL  slews: $$rows rows in $(TARGETS)/slews.tsv, wanted 24"; failed=$$((failed + 1)); fi; \
	if [ $$failed -ne 0 ]; then echo "FAIL  slews: $$failed of 12 sessions"; exit 1; fi; \
	echo "PASS  slews: 12 sessions"

# the check must fail on an edge forced over the limit at the sample clock mux's output in shift at the typical
# corner and at a clock gate's output in shift at the fast corner, on the partition's tree buffer with the slowest
# edge swapped for the smallest buffer, and on the top read with the partition's parasitics
slew_negative := $(TARGETS)/negative/slews

slews-negative:
	rm -rf $(slew_negative)
	mkdir -p $(slew_negative)
	! SLEW_LEVEL=top SLEW_MODE=shift SLEW_CORNER=typ SLEW_DB=$(TARGET_TOP_DB) \
	  SLEW_PARASITICS=$(DROP_TOP)/parasitics/typ_1p20V_25C.spef SLEW_ABSTRACT=$(SLEW_ABSTRACT) \
	  SLEW_DOCTOR=transition:u_sample_clock_mux.u_cell/X:0.45 SLEW_OUT=$(slew_negative)/slews.tsv \
	  $(OPENROAD) scripts/slew_report.tcl 2>&1 | tee $(slew_negative)/forced_mux.log
	grep -q "^FAIL  top shift typ u_sample_clock_mux.u_cell/X: 0.450 ns, limit 0.400 ns" $(slew_negative)/forced_mux.log
	! SLEW_LEVEL=partition SLEW_MODE=shift SLEW_CORNER=fast SLEW_DB=$(TARGET_CORR_DB) \
	  SLEW_PARASITICS=$(DROP_CORR)/parasitics/fast_1p32V_m40C.spef \
	  SLEW_DOCTOR=transition:u_control.u_record_gate.u_cell/GCLK:0.41 SLEW_OUT=$(slew_negative)/slews.tsv \
	  $(OPENROAD) scripts/slew_report.tcl 2>&1 | tee $(slew_negative)/forced_gate.log
	grep -q "^FAIL  partition shift fast u_control.u_record_gate.u_cell/GCLK: 0.410 ns, limit 0.400 ns" \
	  $(slew_negative)/forced_gate.log
	! SLEW_LEVEL=partition SLEW_MODE=func SLEW_CORNER=slow SLEW_DB=$(TARGET_CORR_DB) \
	  SLEW_PARASITICS=$(DROP_CORR)/parasitics/slow_1p08V_125C.spef SLEW_DOCTOR=weaken:sg13g2_buf_1 \
	  SLEW_OUT=$(slew_negative)/slews.tsv $(OPENROAD) scripts/slew_report.tcl 2>&1 | tee $(slew_negative)/weakened.log
	buffer=$$(sed -n 's/^doctored: \([^ ]*\) changed from .*/\1/p' $(slew_negative)/weakened.log); \
	  test -n "$$buffer" && grep -qF "FAIL  partition func slow $$buffer/X: " $(slew_negative)/weakened.log
	! SLEW_LEVEL=top SLEW_MODE=func SLEW_CORNER=fast SLEW_DB=$(TARGET_TOP_DB) \
	  SLEW_PARASITICS=$(DROP_CORR)/parasitics/fast_1p32V_m40C.spef SLEW_ABSTRACT=$(SLEW_ABSTRACT) \
	  SLEW_OUT=$(slew_negative)/slews.tsv $(OPENROAD) scripts/slew_report.tcl 2>&1 | tee $(slew_negative)/foreign_spef.log
	grep -q "^FAIL  top func fast: [0-9]* loaded drivers have no parasitics in " $(slew_negative)/foreign_spef.log

# both levels with their spare cells highlighted
spare-images:
	for level in acq_corr acq_engine; do \
	  IMAGE_LEVEL=$$level QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/common/spare_image.tcl 2>&1 \
	    | tee build/$$level/logs/image_spares.log || exit 1; \
	done

# the first placed cell of a DEF moved by one site (0.48 um), for the negative runs
move_first_cell = awk '/^COMPONENTS/ { inside = 1 } inside && !done && /^ *- .*\( [0-9]+ / { match($$0, /\( [0-9]+ /); \
  x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 480 " "); done = 1 } { print }' $(1) > $(2)

# the final layouts of this build against those of another build of the same commit
REBUILD ?= build/rebuild

rebuild-compare:
	status=0; \
	for level in acq_corr acq_engine; do \
	  python3 scripts/rebuild_compare.py build/$$level/6_final.def $(REBUILD)/$$level/6_final.def --name $$level \
	    || status=1; \
	  python3 scripts/rebuild_compare.py build/$$level/6_final.gds $(REBUILD)/$$level/6_final.gds \
	    --name "$$level stream" || status=1; \
	done; \
	exit $$status

# the comparison must refuse a layout with one cell moved by a site, and one stream against another
rebuild-compare-negative:
	@mkdir -p $(TARGETS)/negative
	$(call move_first_cell,$(CORR)/6_final.def,$(TARGETS)/negative/moved_cell.def)
	! python3 scripts/rebuild_compare.py $(CORR)/6_final.def $(TARGETS)/negative/moved_cell.def --name acq_corr \
	  | tee $(TARGETS)/rebuild_compare_negative.log
	grep -q "^FAIL  acq_corr: section COMPONENTS differs in 1 lines" $(TARGETS)/rebuild_compare_negative.log
	! python3 scripts/rebuild_compare.py $(CORR)/6_final.gds $(TOP)/6_final.gds --name streams \
	  | tee -a $(TARGETS)/rebuild_compare_negative.log
	grep -q "^FAIL  streams: sha256 " $(TARGETS)/rebuild_compare_negative.log

# worst setup and hold before and after the closing stages, each corner and mode in a session of its own
timing_stages := partition:$(CORR)/5_2_detail_route.odb partition:$(TARGET_CORR_DB) top:$(TOP)/5_2_detail_route.odb \
  top:$(TOP)/5_5_eco_slew.odb top:$(TARGET_TOP_DB)

stage-timing:
	@mkdir -p $(TARGETS)
	printf "level\tstage\tmode\tcorner\tsetup_ns\thold_ns\n" > $(TARGETS)/stage_timing.tsv
	for entry in $(timing_stages); do \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      TIMING_LEVEL=$${entry%%:*} TIMING_DB=$${entry#*:} TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	        TIMING_OUT=$(TARGETS)/stage_timing.tsv $(OPENROAD) scripts/stage_timing.tcl > $(TARGETS)/stage_timing.log 2>&1 \
	        || { tail -5 $(TARGETS)/stage_timing.log; exit 1; }; \
	    done; \
	  done; \
	done
	cat $(TARGETS)/stage_timing.tsv
