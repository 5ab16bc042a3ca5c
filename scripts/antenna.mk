ANTENNA := build/antenna
ANTENNA_GDS ?= $(TOP)/6_final.gds
strict_antenna := python3 scripts/strict_antenna.py

.PHONY: antenna-strict antenna-strict-negative

# strict antenna check of the top, partitions included
# the layout is read as it stands and copied first, because the check runs for a quarter of an hour or more and a new
# stream may replace it meanwhile
antenna-strict:
	@mkdir -p $(ANTENNA)/top
	cp $(ANTENNA_GDS) $(ANTENNA)/top/acq_engine.gds
	$(strict_antenna) check $(ANTENNA)/top/acq_engine.gds acq_engine $(ANTENNA)/top --cell acq_corr=4 2>&1 \
	  | tee $(ANTENNA)/top.log

# the check must fail on a long wire without a diode and on a diode that only Metal2 joins, allow a ratio within the
# allowance, pass a diode on Metal1, and refuse a layout without the partitions
antenna-strict-negative:
	@mkdir -p $(ANTENNA)/negative
	$(strict_antenna) case $(ANTENNA)/negative/antenna_case.gds
	! $(strict_antenna) check $(ANTENNA)/negative/antenna_case.gds antenna_case $(ANTENNA)/negative \
	  --cell antenna_block=2 2>&1 | tee $(ANTENNA)/negative.log
	grep -q "^FAIL  net in antenna_case at (0.72, 0.96): ratio 410.28 on Ant.b_Metal1," $(ANTENNA)/negative.log
	grep -q "^FAIL  net in antenna_block at (0.72, 0.96), placed at (0.72, 60.96), (0.72, 80.96): ratio 410.28 on" \
	  $(ANTENNA)/negative.log
	grep -q "^ALLOW net in antenna_case at (0.72, 20.96): ratio 205.57 on Ant.b_Metal1," $(ANTENNA)/negative.log
	grep -q "^strict antenna antenna_case: fail, failures 2$$" $(ANTENNA)/negative.log
	! $(strict_antenna) check $(ANTENNA)/negative/antenna_case.gds antenna_case $(ANTENNA)/negative \
	  --cell acq_corr=4 2>&1 | tee $(ANTENNA)/negative_partitions.log
	grep -q "^FAIL  cell acq_corr: 0 placements under antenna_case, wanted 4, no layout$$" \
	  $(ANTENNA)/negative_partitions.log
