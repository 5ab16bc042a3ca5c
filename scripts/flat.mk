FLAT_TOP ?= build/signoff/acq_engine
FLAT_CORR ?= build/signoff/acq_corr
FLAT := build/flat
flat_sta := sta -no_init -no_splash -threads 4 -exit
flat_logs := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/flat_timing_$(mode)_$(corner).log))

.PHONY: flat-timing flat-timing-negative clock-insertion clock-insertion-negative

# flat timing of both levels
# every mode and corner runs, and the target fails if one of them fails
flat-timing:
	@mkdir -p $(FLAT)
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLAT)/flat_timing_$${mode}_$$corner.log; \
	    FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT_CORR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORTS=$(FLAT)/$${mode}_$$corner $(flat_sta) scripts/flat_timing.tcl 2>&1 | tee $$log || failed=1; \
	    grep -q "^flat timing $$mode .*: pass$$" $$log || failed=1; \
	  done; \
	done; \
	grep -h "^flat " $(flat_logs); \
	exit $$failed

# the flat timing must refuse a missing netlist, a partition net without parasitics and a slow broadcast bit
flat-timing-negative:
	@mkdir -p $(FLAT)/negative/empty $(FLAT)/negative/corr/layout $(FLAT)/negative/corr/parasitics
	! FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT)/negative/empty FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_REPORTS=$(FLAT)/negative/missing $(flat_sta) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_timing_missing.log
	grep -q "^FAIL missing $(FLAT)/negative/empty/layout/final.v" $(FLAT)/flat_timing_missing.log
	ln -sf $(abspath $(FLAT_CORR))/layout/final.v $(FLAT)/negative/corr/layout/final.v
	tclsh scripts/flat_negative.tcl $(FLAT_CORR)/parasitics/slow_1p08V_125C.spef \
	  $(FLAT)/negative/corr/parasitics/slow_1p08V_125C.spef
	! FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT)/negative/corr FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_REPORTS=$(FLAT)/negative/doctored $(flat_sta) scripts/flat_timing.tcl 2>&1 | tee $(FLAT)/flat_timing_doctored.log
	grep -q "^FAIL partially unannotated .*branch_data_q\[6\]" $(FLAT)/flat_timing_doctored.log
	grep -q "^FAIL setup: .*branch_data_q\[5\]" $(FLAT)/flat_timing_doctored.log

# core clock insertion delay and skew over both levels
clock-insertion:
	@mkdir -p $(FLAT)
	failed=0; \
	for corner in slow fast; do \
	  log=$(FLAT)/clock_insertion_$$corner.log; \
	  FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT_CORR) FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT)/clock_$$corner \
	    $(flat_sta) scripts/clock_insertion.tcl 2>&1 | tee $$log || failed=1; \
	  grep -q "^clock insertion .*: pass$$" $$log || failed=1; \
	done; \
	exit $$failed

# the clock check must fail against limits tighter than the layout meets
clock-insertion-negative:
	@mkdir -p $(FLAT)
	! FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT_CORR) FLAT_CORNER=slow FLAT_REPORTS=$(FLAT)/negative/clock \
	  CLOCK_INSERTION_LIMIT=1.0 CLOCK_SKEW_LIMIT=0.05 $(flat_sta) scripts/clock_insertion.tcl 2>&1 \
	  | tee $(FLAT)/clock_insertion_negative.log
	grep -q "^FAIL insertion delay .* over 1.000 ns" $(FLAT)/clock_insertion_negative.log
	grep -q "^FAIL skew .* over 0.050 ns" $(FLAT)/clock_insertion_negative.log
