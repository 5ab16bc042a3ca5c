BOUNDARY_ABSTRACT ?= build/acq_corr/abstract
BOUNDARY_LIMIT ?= 0.030
BOUNDARY := build/boundary
boundary_sta := sta -no_init -no_splash -threads 4 -exit

.PHONY: boundary-compare boundary-compare-negative

# partition pins timed on the partition's Liberty and flat, one view, mode and corner a session
# a session that stops early leaves no end line in its table, which the comparison reports
boundary-compare:
	@mkdir -p $(BOUNDARY)
	failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    for view in liberty netlist; do \
	      session=$(BOUNDARY)/$${view}_$${mode}_$$corner; \
	      rm -rf $$session; \
	      FLAT_VIEW=$$view FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT_CORR) FLAT_ABSTRACT=$(BOUNDARY_ABSTRACT) \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$session \
	        $(boundary_sta) scripts/boundary_compare.tcl > $$session.log 2>&1 || failed=1; \
	      grep -h "^boundary \|^FAIL" $$session.log; \
	    done; \
	  done; \
	done; \
	python3 scripts/boundary_compare.py table $(BOUNDARY) --limit $(BOUNDARY_LIMIT) | tee $(BOUNDARY)/table.log \
	  || failed=1; \
	exit $$failed

# the comparison must refuse a folder without sessions, and a partition Liberty whose record pins look 0.2 ns better
# for hold at the fast corner (outputs later, inputs needing less hold), whichever record pin the worst path uses
boundary-compare-negative:
	@mkdir -p $(BOUNDARY)/negative/empty $(BOUNDARY)/negative/abstract
	! python3 scripts/boundary_compare.py table $(BOUNDARY)/negative/empty | tee $(BOUNDARY)/negative_empty.log
	grep -q "^FAIL func slow setup: cannot read the liberty view" $(BOUNDARY)/negative_empty.log
	python3 scripts/boundary_compare.py slow-arc $(BOUNDARY_ABSTRACT)/acq_corr_fast.lib \
	  $(BOUNDARY)/negative/abstract/acq_corr_fast.lib 'rec_*' --delay 0.2
	for view in liberty netlist; do \
	  session=$(BOUNDARY)/negative/$${view}_func_fast; \
	  rm -rf $$session; \
	  FLAT_VIEW=$$view FLAT_TOP=$(FLAT_TOP) FLAT_CORR=$(FLAT_CORR) FLAT_ABSTRACT=$(BOUNDARY)/negative/abstract \
	    FLAT_MODE=func FLAT_CORNER=fast FLAT_REPORTS=$$session \
	    $(boundary_sta) scripts/boundary_compare.tcl > $$session.log 2>&1 || exit 1; \
	done
	! python3 scripts/boundary_compare.py table $(BOUNDARY)/negative --sessions func_fast \
	  | tee $(BOUNDARY)/negative_doctored.log
	grep -q "^FAIL func fast hold record: " $(BOUNDARY)/negative_doctored.log
