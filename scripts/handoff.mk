HANDOFF ?= build/handoff
HANDOFF_CORR ?= build/acq_corr
HANDOFF_ABSTRACT ?= $(HANDOFF_CORR)/abstract
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_FLAT ?= build/flat
HANDOFF_LIMIT ?= 0.030
handoff_work = $(HANDOFF)/checks
handoff_openroad := openroad -exit -no_init -threads 4
handoff_corners := slow typ fast
handoff_extraction := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff handoff-negative handoff-copy handoff-layout handoff-timing handoff-check

# views of both levels and the front-end macro, each read back by the tool that will use it
# the layouts are read as they stand, so no prerequisite can start a rebuild of either level
handoff: handoff-check

# hand-off files as sign-off read them
handoff-copy:
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/acq_corr $(HANDOFF)/acq_engine $(HANDOFF)/rf_frontend $(HANDOFF)/flat_timing $(handoff_work)
	for session in func_slow func_fast shift_slow shift_fast; do \
	  test -s $(HANDOFF_FLAT)/flat_timing_$$session.log || { echo "FAIL missing $(HANDOFF_FLAT)/flat_timing_$$session.log"; exit 1; }; \
	  test -d $(HANDOFF_FLAT)/$$session || { echo "FAIL missing $(HANDOFF_FLAT)/$$session"; exit 1; }; \
	  cp $(HANDOFF_FLAT)/flat_timing_$$session.log $(HANDOFF)/flat_timing/; \
	  cp -r $(HANDOFF_FLAT)/$$session $(HANDOFF)/flat_timing/; \
	done
	for level in acq_corr acq_engine; do \
	  out=$(HANDOFF)/$$level; signoff_out=$(HANDOFF_SIGNOFF)/$$level; \
	  cp $$(python3 scripts/handoff.py stream signoff/$$level.toml) $$out/$$level.gds || exit 1; \
	  cp $$signoff_out/layout/final.v $$out/$$level.v || exit 1; \
	  cp $$signoff_out/layout/final.pg.v $$out/$$level.pg.v || exit 1; \
	  for corner in $(handoff_extraction); do \
	    cp $$signoff_out/parasitics/$$corner.spef $$out/$${level}_$$corner.spef || exit 1; \
	    role=$${corner%%_*}; \
	    for mode in func shift; do \
	      cp $$signoff_out/timing/$$mode/$$corner/effective.sdc $$out/$${level}_$${mode}_$$role.sdc || exit 1; \
	    done; \
	  done; \
	done
	cp $(HANDOFF_ABSTRACT)/acq_corr.lef $(HANDOFF)/acq_corr/
	for corner in $(handoff_corners); do cp $(HANDOFF_ABSTRACT)/acq_corr_$$corner.lib $(HANDOFF)/acq_corr/ || exit 1; done
	cp views/rf_frontend/rf_frontend.lef views/rf_frontend/rf_frontend_{slow,typ,fast}.lib views/rf_frontend/rf_frontend.sv \
	  views/rf_frontend/rf_frontend_model.sv views/rf_frontend/rf_stim_pkg.sv $(HANDOFF)/rf_frontend/

# instance counts and supply pins of each database, the top's abstract, and the spare cells as they stand; make
# spares judges them
handoff-layout: handoff-copy
	for level in acq_corr acq_engine; do \
	  database=$$(python3 scripts/handoff.py database signoff/$$level.toml) || exit 1; \
	  HANDOFF_TASK=write HANDOFF_LEVEL=$$level HANDOFF=$(HANDOFF) HANDOFF_WORK=$(handoff_work)/$$level \
	    HANDOFF_DB=$$database $(handoff_openroad) scripts/handoff_layout.tcl 2>&1 | tee $(handoff_work)/layout_$$level.log \
	    || exit 1; \
	  SPARES_DB=$$database SPARES_OUT=$(HANDOFF)/$$level/$${level}_spares.tsv $(handoff_openroad) scripts/write_spares.tcl \
	    2>&1 | tee $(handoff_work)/spares_$$level.log || exit 1; \
	done

# port timing of each level on its netlist, the top's timing models, and the views in a wrapper
# a session each, the netlist first, since the models take its port slews and the wrapper its port delays
handoff_session = HANDOFF_TASK=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF=$(5) \
  HANDOFF_WORK=$(6)/$(2) $(handoff_openroad) scripts/handoff_timing.tcl > $(6)/$(2)/$(1)_$(3)_$(4).log 2>&1 \
  || { tail -20 $(6)/$(2)/$(1)_$(3)_$(4).log; exit 1; }

handoff-timing: handoff-layout
	@mkdir -p $(handoff_work)/acq_corr $(handoff_work)/acq_engine
	for level in acq_corr acq_engine; do \
	  python3 scripts/handoff.py wrapper $(HANDOFF)/$$level/$$level.v $(handoff_work)/$$level/$${level}_wrapper.v || exit 1; \
	  for mode in func shift; do \
	    for corner in $(handoff_corners); do \
	      $(call handoff_session,netlist,$${level},$${mode},$${corner},$(HANDOFF),$(handoff_work)); \
	      if [ $$level = acq_engine ]; then \
	        $(call handoff_session,model,$${level},$${mode},$${corner},$(HANDOFF),$(handoff_work)); \
	        $(call handoff_session,link,$${level},$${mode},$${corner},$(HANDOFF),$(handoff_work)); \
	        if [ $$corner != typ ]; then \
	          $(call handoff_session,clocks,$${level},$${mode},$${corner},$(HANDOFF),$(handoff_work)); \
	        fi; \
	      fi; \
	      $(call handoff_session,liberty,$${level},$${mode},$${corner},$(HANDOFF),$(handoff_work)); \
	    done; \
	  done; \
	done

# read-back verdicts and the manifest
# every check runs, and the target fails if one of them fails
handoff-check: handoff-timing
	failed=0; \
	python3 scripts/handoff.py ports $(handoff_work) $(HANDOFF)/port_timing.tsv --limit $(HANDOFF_LIMIT) \
	  | tee $(handoff_work)/ports.log || failed=1; \
	for level in acq_corr acq_engine; do \
	  HANDOFF_TASK=lef HANDOFF_LEVEL=$$level HANDOFF=$(HANDOFF) HANDOFF_WORK=$(handoff_work)/$$level $(handoff_openroad) \
	    scripts/handoff_layout.tcl 2>&1 | tee $(handoff_work)/lef_$$level.log || failed=1; \
	  python3 scripts/handoff.py gds $(HANDOFF)/$$level/$$level.gds $$level $(handoff_work)/$$level/layout.tsv \
	    $(HANDOFF)/gds_$$level.tsv | tee $(handoff_work)/gds_$$level.log || failed=1; \
	done; \
	python3 scripts/handoff.py link-window $(handoff_work)/acq_engine $(HANDOFF)/link_window.tsv \
	  | tee $(handoff_work)/link_window.log || failed=1; \
	python3 scripts/handoff.py clock-arrivals $(handoff_work)/acq_engine $(HANDOFF)/clock_arrivals.tsv \
	  | tee $(handoff_work)/clock_arrivals.log || failed=1; \
	python3 scripts/handoff.py manifest $(HANDOFF) | tee $(handoff_work)/manifest.log || failed=1; \
	exit $$failed

# the read-back must fail on a partition Liberty whose rec_valid_o leaves 0.2 ns early, and set aside, not pass, the
# same Liberty's part_id_i[0] with its setup checks 0.5 ns shorter under the crossing bound, a top LEF without the pin
# trk_valid_o and the south VDDA feed, a top shift-mode fast Liberty whose core_clk_o has no arc from ring_clk_i (as
# write_timing_model writes it), at the link's hold against core_clk_o, a link window without its reports, clock
# arrivals whose func slow report has no sample_clk register, whose func fast report is missing, whose shift slow
# report has no ring_clk register and whose shift fast report is a func session's, a partition stream without one
# inverter and without TopMetal1, a hand-off folder with an empty view, and a flat timing run without reports
handoff_negative = $(handoff_work)/negative

handoff-negative:
	rm -rf $(handoff_negative)
	@mkdir -p $(handoff_negative)/liberty/acq_corr $(handoff_negative)/lef/acq_engine $(handoff_negative)/work/acq_corr \
	  $(handoff_negative)/work/acq_engine $(handoff_negative)/empty $(handoff_negative)/forward/acq_engine \
	  $(handoff_negative)/forward_work/acq_engine $(handoff_negative)/arrivals
	ln -s $(abspath $(HANDOFF))/acq_corr/* $(handoff_negative)/liberty/acq_corr/
	rm $(handoff_negative)/liberty/acq_corr/acq_corr_slow.lib
	python3 scripts/boundary_compare.py slow-arc $(HANDOFF)/acq_corr/acq_corr_slow.lib \
	  $(handoff_negative)/liberty/acq_corr/acq_corr_slow.lib rec_valid_o --delay -0.2
	python3 scripts/handoff.py faster-check $(handoff_negative)/liberty/acq_corr/acq_corr_slow.lib \
	  $(handoff_negative)/liberty/acq_corr/acq_corr_slow.lib 'part_id_i[0]' --delay 0.5
	cp $(handoff_work)/acq_corr/acq_corr_wrapper.v $(handoff_work)/acq_corr/netlist_func_slow.* $(handoff_negative)/work/acq_corr/
	HANDOFF_TASK=liberty HANDOFF_LEVEL=acq_corr HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF=$(handoff_negative)/liberty \
	  HANDOFF_WORK=$(handoff_negative)/work/acq_corr $(handoff_openroad) scripts/handoff_timing.tcl \
	  > $(handoff_negative)/liberty.log 2>&1
	! python3 scripts/handoff.py ports $(handoff_negative)/work $(handoff_negative)/port_timing.tsv --limit $(HANDOFF_LIMIT) \
	  --sessions acq_corr_func_slow | tee $(handoff_negative)/ports.log
	grep -q "^FAIL acq_corr func slow rec_valid_o setup against core_clk: .*(view faster)" $(handoff_negative)/ports.log
	grep -q "^not representable acq_corr func slow part_id_i\[0\] setup against core_clk: .*-ignore_clock_latency" \
	  $(handoff_negative)/ports.log
	grep -qP "^acq_corr\tfunc\tslow\tpart_id_i\[0\]\tinput\tsetup\tcore_clk\t([^\t]+\t){3}not representable\t" \
	  $(handoff_negative)/port_timing.tsv
	ln -s $(abspath $(HANDOFF))/acq_engine/* $(handoff_negative)/lef/acq_engine/
	rm $(handoff_negative)/lef/acq_engine/acq_engine.lef
	python3 scripts/handoff.py drop-pins $(HANDOFF)/acq_engine/acq_engine.lef $(handoff_negative)/lef/acq_engine/acq_engine.lef \
	  trk_valid_o VDDA_2
	cp $(handoff_work)/acq_engine/acq_engine_wrapper.v $(handoff_work)/acq_engine/layout.tsv \
	  $(handoff_work)/acq_engine/netlist_func_slow.* $(handoff_negative)/work/acq_engine/
	! HANDOFF_TASK=liberty HANDOFF_LEVEL=acq_engine HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF=$(handoff_negative)/lef \
	  HANDOFF_WORK=$(handoff_negative)/work/acq_engine $(handoff_openroad) scripts/handoff_timing.tcl 2>&1 \
	  | tee $(handoff_negative)/lef_pins.log
	grep -q "^FAIL pin trk_valid_o of the netlist is not in .*acq_engine.lef" $(handoff_negative)/lef_pins.log
	! HANDOFF_TASK=lef HANDOFF_LEVEL=acq_engine HANDOFF=$(handoff_negative)/lef HANDOFF_WORK=$(handoff_negative)/work/acq_engine \
	  $(handoff_openroad) scripts/handoff_layout.tcl 2>&1 | tee $(handoff_negative)/lef_supply.log
	grep -q "^FAIL acq_engine supply pin VDDA_2 of the database is not in" $(handoff_negative)/lef_supply.log
	grep -q "^FAIL acq_engine has no VDDA supply pin on its south side" $(handoff_negative)/lef_supply.log
	ln -s $(abspath $(HANDOFF))/acq_engine/* $(handoff_negative)/forward/acq_engine/
	rm $(handoff_negative)/forward/acq_engine/acq_engine_shift_fast.lib
	python3 scripts/handoff.py drop-arc $(HANDOFF)/acq_engine/acq_engine_shift_fast.lib \
	  $(handoff_negative)/forward/acq_engine/acq_engine_shift_fast.lib core_clk_o ring_clk_i
	cp $(handoff_work)/acq_engine/acq_engine_wrapper.v $(handoff_work)/acq_engine/netlist_shift_fast.* \
	  $(handoff_negative)/forward_work/acq_engine/
	HANDOFF_TASK=liberty HANDOFF_LEVEL=acq_engine HANDOFF_MODE=shift HANDOFF_CORNER=fast \
	  HANDOFF=$(handoff_negative)/forward HANDOFF_WORK=$(handoff_negative)/forward_work/acq_engine $(handoff_openroad) \
	  scripts/handoff_timing.tcl > $(handoff_negative)/forward.log 2>&1
	! python3 scripts/handoff.py ports $(handoff_negative)/forward_work $(handoff_negative)/forward_timing.tsv \
	  --limit $(HANDOFF_LIMIT) --sessions acq_engine_shift_fast | tee $(handoff_negative)/forward_ports.log
	grep -q "^FAIL acq_engine shift fast trk_valid_o hold against core_clk_o: .*(view faster)" \
	  $(handoff_negative)/forward_ports.log
	! python3 scripts/handoff.py link-window $(handoff_negative)/empty $(handoff_negative)/link_window.tsv \
	  | tee $(handoff_negative)/link_window.log
	grep -q "^FAIL func slow: cannot read" $(handoff_negative)/link_window.log
	grep -vP "^register\tsample_clk\t" $(handoff_work)/acq_engine/clocks_func_slow.tsv \
	  > $(handoff_negative)/arrivals/clocks_func_slow.tsv
	grep -vP "^register\tring_clk\t" $(handoff_work)/acq_engine/clocks_shift_slow.tsv \
	  > $(handoff_negative)/arrivals/clocks_shift_slow.tsv
	sed 's/^session\tclocks\tacq_engine\tshift\t/session\tclocks\tacq_engine\tfunc\t/' \
	  $(handoff_work)/acq_engine/clocks_shift_fast.tsv > $(handoff_negative)/arrivals/clocks_shift_fast.tsv
	! python3 scripts/handoff.py clock-arrivals $(handoff_negative)/arrivals $(handoff_negative)/clock_arrivals.tsv \
	  | tee $(handoff_negative)/clock_arrivals.log
	grep -q "^FAIL func slow: sample_clk reaches no register" $(handoff_negative)/clock_arrivals.log
	grep -q "^FAIL func fast: cannot read" $(handoff_negative)/clock_arrivals.log
	grep -q "^FAIL shift slow: ring_clk reaches no register" $(handoff_negative)/clock_arrivals.log
	grep -q "^FAIL shift fast: cannot read .*no clocks session of acq_engine in shift" $(handoff_negative)/clock_arrivals.log
	python3 scripts/handoff.py drop-cell $(HANDOFF)/acq_corr/acq_corr.gds $(handoff_negative)/acq_corr.gds acq_corr \
	  sg13g2_inv_8 126/0
	! python3 scripts/handoff.py gds $(handoff_negative)/acq_corr.gds acq_corr $(handoff_work)/acq_corr/layout.tsv \
	  $(handoff_negative)/gds_acq_corr.tsv | tee $(handoff_negative)/gds.log
	grep -qP "^FAIL acq_corr cell sg13g2_inv_8: (\d+) references in the stream, (?!\1 )\d+ instances in the database" \
	  $(handoff_negative)/gds.log
	grep -q "^FAIL acq_corr layer 126/0 is missing from the stream" $(handoff_negative)/gds.log
	cp -rs $(abspath $(HANDOFF))/acq_corr $(abspath $(HANDOFF))/acq_engine $(abspath $(HANDOFF))/rf_frontend \
	  $(abspath $(HANDOFF))/flat_timing $(abspath $(HANDOFF))/port_timing.tsv $(abspath $(HANDOFF))/link_window.tsv \
	  $(abspath $(HANDOFF))/clock_arrivals.tsv $(abspath $(HANDOFF))/gds_acq_corr.tsv \
	  $(abspath $(HANDOFF))/gds_acq_engine.tsv $(handoff_negative)/empty/
	rm $(handoff_negative)/empty/acq_corr/acq_corr_typ.lib
	touch $(handoff_negative)/empty/acq_corr/acq_corr_typ.lib
	rm $(handoff_negative)/empty/rf_frontend/rf_frontend.lef
	! python3 scripts/handoff.py manifest $(handoff_negative)/empty | tee $(handoff_negative)/manifest.log
	grep -q "^FAIL empty acq_corr/acq_corr_typ.lib" $(handoff_negative)/manifest.log
	grep -q "^FAIL missing rf_frontend/rf_frontend.lef" $(handoff_negative)/manifest.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-copy HANDOFF=$(handoff_negative)/copy HANDOFF_FLAT=$(handoff_negative)/empty \
	  2>&1 | tee $(handoff_negative)/copy.log
	grep -q "^FAIL missing $(handoff_negative)/empty/flat_timing_func_slow.log" $(handoff_negative)/copy.log
