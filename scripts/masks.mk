MASKS := build/masks
MASKS_CORR_BASE ?= build/acq_corr/6_final.gds
MASKS_CORR_ECO ?= build/acq_corr/7_eco.gds
MASKS_TOP_BASE ?= build/acq_engine/6_final.gds
MASKS_TOP_ECO ?= build/acq_engine/7_eco.gds
MASKS_OPTIONS ?=
MASKS_TIMEOUT ?= 1800
mask_compare := timeout $(MASKS_TIMEOUT) nice python3 scripts/mask_compare.py

.PHONY: masks masks-negative

# base and ECO streams of both levels, layer by layer
# the top is compared with each side's partition stream, which the comparison merges or checks against the top's copy
# MASKS_OPTIONS=--fail-upper makes a change in Metal5 or above fail as well
masks:
	@mkdir -p $(MASKS)
	rm -f $(MASKS)/acq_corr.tsv $(MASKS)/acq_engine.tsv $(MASKS)/summary.txt
	status=0; \
	$(mask_compare) compare $(MASKS_CORR_BASE) $(MASKS_CORR_ECO) acq_corr $(MASKS)/acq_corr.tsv $(MASKS_OPTIONS) 2>&1 \
	  | tee $(MASKS)/acq_corr.log || { status=1; echo "FAIL  acq_corr: comparison stopped" >> $(MASKS)/acq_corr.log; }; \
	$(mask_compare) compare $(MASKS_TOP_BASE) $(MASKS_TOP_ECO) acq_engine $(MASKS)/acq_engine.tsv \
	  --merge-old $(MASKS_CORR_BASE) --merge-new $(MASKS_CORR_ECO) $(MASKS_OPTIONS) 2>&1 \
	  | tee $(MASKS)/acq_engine.log || { status=1; echo "FAIL  acq_engine: comparison stopped" >> $(MASKS)/acq_engine.log; }; \
	grep -h "^mask comparison\|^PASS\|^FLAG\|^FAIL" $(MASKS)/acq_corr.log $(MASKS)/acq_engine.log > $(MASKS)/summary.txt; \
	if [ $$status = 0 ]; then echo "masks: pass" >> $(MASKS)/summary.txt; else echo "masks: fail" >> $(MASKS)/summary.txt; fi; \
	cat $(MASKS)/summary.txt; \
	exit $$status

# the comparison must fail on the base partition with one standard cell moved by a site, naming the front-end
# layers, and on a stream that is not there
masks-negative:
	@mkdir -p $(MASKS)/negative
	rm -f $(MASKS)/negative/missing.gds
	$(mask_compare) shift $(MASKS_CORR_BASE) acq_corr $(MASKS)/negative/moved_cell.gds --dx 0.48
	! $(mask_compare) compare $(MASKS_CORR_BASE) $(MASKS)/negative/moved_cell.gds acq_corr \
	  $(MASKS)/negative/moved_cell.tsv --name "acq_corr moved cell" 2>&1 | tee $(MASKS)/negative/moved_cell.log
	grep -Eq "^FAIL  acq_corr moved cell: front-end layers changed: Activ.drawing 1/0 \([0-9]+\), GatPoly.drawing 5/0" \
	  $(MASKS)/negative/moved_cell.log
	grep -q "^Cont.drawing	6/0	front_end	.*	FORBIDDEN$$" $(MASKS)/negative/moved_cell.tsv
	! $(mask_compare) compare $(MASKS_CORR_BASE) $(MASKS)/negative/missing.gds acq_corr \
	  $(MASKS)/negative/missing.tsv --name "acq_corr missing" 2>&1 | tee $(MASKS)/negative/missing.log
	grep -q "^FAIL  acq_corr missing: cannot read $(MASKS)/negative/missing.gds" $(MASKS)/negative/missing.log
