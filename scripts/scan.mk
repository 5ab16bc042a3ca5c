SCAN_TOP := build/scan_top
top_scan_sim = python3 scripts/scan_shift_sim.py $(TOP)/6_final.v $(TOP)/scan_chains.txt \
  --partition $(CORR)/6_final.v $(CORR)/scan_chains.txt --library views/rf_frontend/rf_frontend_typ.lib

.PHONY: top-scan-sim top-scan-sim-negative

# scan shift through the top's eight chains, with the partition's routed netlist in all four places
top-scan-sim: $(TOP)/6_final.odb $(CORR)/6_final.odb
	@mkdir -p $(SCAN_TOP)
	$(top_scan_sim) $(SCAN_TOP)/shift 2>&1 | tee $(SCAN_TOP)/shift.log

# the shift must fail on a flop skipped inside one partition's chains and on one skipped at the top, and on no other
# chain
top-scan-sim-negative: $(TOP)/6_final.odb $(CORR)/6_final.odb
	@mkdir -p $(SCAN_TOP)
	! $(top_scan_sim) $(SCAN_TOP)/negative --bypass 1 --bypass 5 2>&1 | tee $(SCAN_TOP)/negative.log
	grep -q "^FAIL chain 1: " $(SCAN_TOP)/negative.log
	grep -q "^FAIL chain 5: " $(SCAN_TOP)/negative.log
	test "$$(grep -c '^FAIL chain' $(SCAN_TOP)/negative.log)" -eq 2
