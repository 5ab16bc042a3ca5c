ANTENNA := build/antenna
ANTENNA_GDS ?= $(TOP)/6_final.gds
ANTENNA_CORR_GDS ?= $(CORR)/6_final.gds
strict_antenna := python3 scripts/strict_antenna.py

.PHONY: antenna-strict antenna-strict-corr antenna-strict-top antenna-strict-negative

# strict antenna check of each level's stream, with the layouts of the SRAMs and the partitions inside: the partition
# as it is handed off, and the top with its four partitions
# each layout is read as it stands and copied first, because the check runs for a quarter of an hour or more and a new
# stream may replace it meanwhile
antenna-strict: antenna-strict-corr antenna-strict-top

antenna-strict-corr:
	@mkdir -p $(ANTENNA)/corr
	cp $(ANTENNA_CORR_GDS) $(ANTENNA)/corr/acq_corr.gds
	$(strict_antenna) check $(ANTENNA)/corr/acq_corr.gds acq_corr $(ANTENNA)/corr \
	  --cell RM_IHPSG13_2P_512x32_c2_bm_bist=2 --cell RM_IHPSG13_1P_256x32_c2_bm_bist=1 2>&1 | tee $(ANTENNA)/corr.log

antenna-strict-top:
	@mkdir -p $(ANTENNA)/top
	cp $(ANTENNA_GDS) $(ANTENNA)/top/acq_engine.gds
	$(strict_antenna) check $(ANTENNA)/top/acq_engine.gds acq_engine $(ANTENNA)/top --cell acq_corr=4 2>&1 \
	  | tee $(ANTENNA)/top.log

# the check must fail on a long wire without a diode, on a ratio just over the limit and on a diode that only Metal2
# joins, pass a diode on Metal1, and refuse a layout without the partitions
antenna-strict-negative:
	@mkdir -p $(ANTENNA)/negative
	$(strict_antenna) case $(ANTENNA)/negative/antenna_case.gds
	! $(strict_antenna) check $(ANTENNA)/negative/antenna_case.gds antenna_case $(ANTENNA)/negative \
	  --cell antenna_block=2 2>&1 | tee $(ANTENNA)/negative.log
	grep -q "^FAIL  net in antenna_case at (0.72, 0.96): ratio 410.28 on Ant.b_Metal1," $(ANTENNA)/negative.log
	grep -q "^FAIL  net in antenna_block at (0.72, 0.96), placed at (0.72, 60.96), (0.72, 80.96): ratio 410.28 on" \
	  $(ANTENNA)/negative.log
	grep -q "^FAIL  net in antenna_case at (0.72, 20.96): ratio 205.57 on Ant.b_Metal1," $(ANTENNA)/negative.log
	grep -q "^strict antenna antenna_case: fail, failures 3$$" $(ANTENNA)/negative.log
	! $(strict_antenna) check $(ANTENNA)/negative/antenna_case.gds antenna_case $(ANTENNA)/negative \
	  --cell acq_corr=4 2>&1 | tee $(ANTENNA)/negative_partitions.log
	grep -q "^FAIL  cell acq_corr: 0 placements under antenna_case, wanted 4, no layout$$" \
	  $(ANTENNA)/negative_partitions.log
