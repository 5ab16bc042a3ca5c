Runs
====

Each row is one run of a level's flow. For a placed run, slack is the worst
setup slack at the slow corner with the functional sign-off constraints (5%
derates, 250 ps of setup uncertainty), ideal clocks and placement parasitics,
read from ``reports/3_place_timing.rpt``. For a routed run it is sign-off's
worst slack over both modes and all corners with extracted parasitics, and
hold is sign-off's worst hold slack. TNS is 0 where the worst setup slack is
positive. Overflow is the global router's, which stops on any; a routed run
with 0 router violations had none. Hold, routing and DRC say "not run" where the run stopped before
them. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Die (um)
     - Record
   * - ``acq_corr`` first placement, 16 bits
     - before ``34bf935``
     - detailed placement
     - +0.059
     - 0
     - not run
     - not routed
     - not run
     - 900.0 x 1296.5
     - ``acq_corr_macro_orientation.rst``
   * - ``acq_corr`` banks in the south corners, 16 bits
     - before ``34bf935``
     - detailed placement, trial global route
     - +0.330
     - 0
     - not run
     - 0
     - not run
     - 883.2 x 1273.9
     - ``acq_corr_banks_south.rst``
   * - ``acq_corr`` read registers at the SRAM pins, 16 bits
     - ``34bf935``
     - detailed placement, trial global route
     - +0.655
     - 0
     - not run
     - 0
     - not run
     - 883.2 x 1273.9
     - ``acq_corr_placement_timing.rst``
   * - ``acq_corr`` at 14 bits
     - ``ad168ff``
     - detailed placement
     - +0.655
     - 0
     - not run
     - not routed
     - not run
     - 861.6 x 1239.8
     - ``sizing.rst``
   * - ``acq_corr`` routed, 14 bits, hold margin 0.15 ns
     - ``76c2c89``
     - GDS, ``signoff --only timing,layout`` and ``--only drc,lvs``
     - +0.813 (sign-off, extracted)
     - 0
     - +0.085
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``acq_corr_clock_tree_route.rst``, ``acq_corr_scan_chains.rst``
   * - ``acq_engine`` first placement, 16 bits
     - ``a5f7bf9``
     - detailed placement
     - +0.547
     - 0
     - not run
     - not routed
     - not run
     - 3634.6 x 1822.0
     - ``acq_engine_placement_timing.rst``
   * - ``acq_engine`` at 14 bits
     - ``ad168ff``
     - detailed placement
     - +0.646
     - 0
     - not run
     - not routed
     - not run
     - 3570.2 x 1787.9
     - ``sizing.rst``
   * - ``acq_engine`` first route, on the routed partition's views
     - ``76c2c89``
     - GDS, ``signoff --only timing,layout``
     - -2.759 (func, slow, a scan path into the sample capture)
     - -4.03
     - -0.768 (shift, slow)
     - 0
     - 0 router violations, DRC not run
     - 3570.2 x 1787.9
     - ``acq_engine_first_route.rst``
   * - ``acq_corr`` whole sign-off, RTL of ``af0f3be``
     - ``76c2c89``
     - GDS, ``signoff run`` with every check: SIGNOFF PASS
     - +0.813 (sign-off, extracted)
     - 0
     - +0.085
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``acq_corr_signoff.rst``
   * - ``acq_corr`` diodes at the SRAM inputs, whole sign-off
     - ``b5512c6``
     - GDS, ``signoff run`` with every check: SIGNOFF PASS
     - +0.773 (sign-off, extracted)
     - 0
     - +0.064
     - 0
     - 0 router violations, DRC and LVS pass; strict antenna deck clean
     - 861.6 x 1239.8
     - ``acq_corr_signoff.rst``
   * - ``acq_engine`` run 3, ring tree delayed in shift
     - ``3bcd3ab``
     - GDS, ``signoff run`` with every check
     - +0.193 (sign-off, extracted)
     - 0
     - -0.190 (shift, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.8 x 1787.9
     - ``acq_engine_signoff.rst``
   * - ``acq_engine`` run 4, lockup latches in the RTL, ECO in shift
     - between ``3aa4fa6`` and ``355ff50``
     - GDS, ``signoff run`` with every check
     - +0.387 (sign-off, extracted)
     - 0
     - -0.002 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``acq_engine_signoff.rst``
   * - ``acq_engine`` run 6, ECO in both modes, leaf taps
     - ``355ff50``
     - GDS, ``signoff run`` with every check: fails ``electrical`` only
     - +0.198 (sign-off, extracted)
     - 0
     - +0.003 (shift, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``acq_engine_signoff.rst``
   * - ``acq_engine`` run 7a, strap-end pins, slew ECO on the final wires
     - ``4e4a2df`` before its last fix
     - GDS, ``signoff run`` with every check: fails routing, LVS, parasitics (six open nets from the last ECO)
     - +0.032 (sign-off, extracted)
     - 0
     - +0.072 (func, fast)
     - 0
     - 6 open nets, DRC pass
     - 3567.4 x 1787.9
     - ``acq_engine_signoff.rst``
   * - ``acq_engine`` run 7, on the partition with SRAM diodes
     - ``4e4a2df``
     - GDS, ``signoff run`` with every check: SIGNOFF PASS
     - +0.032 (sign-off, extracted)
     - 0
     - +0.071 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``acq_engine_signoff.rst``
   * - ``acq_corr`` and ``acq_engine``, ``make signoff`` from an empty build folder
     - ``0728e08``
     - both levels to GDS and every check: SIGNOFF PASS at both levels, flat timing fails
     - +0.773 and +0.032 (sign-off, extracted)
     - 0
     - +0.064 and +0.071
     - 0
     - 0 router violations, DRC and LVS pass at both levels
     - as run 7
     - ``closure.rst``
   * - ``acq_corr`` third layout, port buffers, supply pins at the crossings
     - ``db710a8``
     - GDS, ``signoff run`` with every check: SIGNOFF PASS (after a record of the excepted endpoints)
     - +0.746 (sign-off, extracted)
     - 0
     - +0.055 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``closure.rst``
   * - ``acq_engine`` run 8, SRAM diodes, clock pin buffers, new views
     - ``0af907f``, ``5_5`` again at ``7141b02``
     - GDS, ``signoff run --record``: fails slack, sdc, levels
     - -0.084 (func, slow, ``scan_out_o[7]``)
     - -0.165
     - +0.074 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``closure.rst``
   * - ``acq_engine`` run 9, chains through the partitions end on a top flop
     - ``37cc615``
     - GDS, ``signoff run --record`` with every check: SIGNOFF PASS
     - +0.068 (sign-off, extracted)
     - 0
     - +0.080 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``closure.rst``
   * - ``acq_corr`` release run, from an empty build folder
     - ``2d42782`` and ``f976d92`` (same partition flow)
     - GDS, ``signoff run`` with every check, then ``--release``: SIGNOFF PASS
     - +0.746 (sign-off, extracted)
     - 0
     - +0.055 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release.rst``
   * - ``acq_engine`` release run, first attempt, from an empty build folder
     - ``2d42782``
     - GDS, ``signoff run``: fails slack only
     - -0.054 (func, slow, butterfly path)
     - -0.054
     - -0.017 (shift, fast, ``ring_data_i[3]``)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``closure.rst``
   * - ``acq_engine`` release run, four closing ECO stages, from an empty build folder
     - ``f976d92``
     - GDS, ``signoff run`` with every check, then ``--release``: SIGNOFF PASS
     - +0.102 (sign-off, extracted)
     - 0
     - +0.052 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release.rst``
   * - ``acq_corr`` release 1.1 trial, clock gates at measured taps
     - ``a45db63``
     - GDS, ``signoff run --only timing``
     - +0.473 (sign-off, extracted)
     - 0
     - +0.052 (func, fast)
     - 0
     - not run
     - 861.6 x 1239.8
     - ``release_1_1.rst``
   * - ``acq_engine`` release 1.1 trial, new leaves, leaf trim, ECO rounds one corner a session
     - ``27d7585``
     - GDS, ``signoff run --only timing``
     - +0.118 (sign-off, extracted)
     - 0
     - +0.055
     - 0
     - not run
     - 3567.4 x 1787.9
     - ``release_1_1.rst``
   * - ``acq_corr`` first release 1.1 run, from an empty build folder
     - ``7eba501`` (partition flow as in ``87a49de``)
     - GDS, ``signoff run`` with every check, then ``--release``: SIGNOFF PASS
     - +0.473 (sign-off, extracted)
     - 0
     - +0.052 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_1.rst``
   * - ``acq_engine`` first release 1.1 run, first top, from an empty build folder
     - ``7eba501``
     - GDS, ``signoff run``: four open clock nets (routing, parasitics, LVS)
     - timing passed
     - 0
     - timing passed
     - 0
     - 4 opens
     - 3567.4 x 1787.9
     - ``release_1_1.rst``
   * - ``acq_engine`` first release 1.1 run, top from the ECO rounds on, same build folder
     - ``87a49de``
     - GDS, ``signoff run`` (record check against release 1.0's figures fails), then ``--record`` and ``--release``: SIGNOFF PASS
     - +0.127 (sign-off, extracted)
     - 0
     - +0.056 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_1.rst``
   * - both levels, repeat of the first release 1.1 run on a replaced machine, from an empty build folder
     - ``4fc31b1``
     - GDS, ``make signoff``: ``20 passed, 0 failed``, SIGNOFF PASS at both levels
     - +0.473 and +0.127 (sign-off, extracted)
     - 0
     - +0.052 and +0.056 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - as above
     - ``release_1_1.rst``
   * - ``acq_engine`` trial, SRAM leaves trimmed, from the repeat's ECO rounds
     - ``42bf1ad`` (uncommitted then)
     - GDS, ``signoff run --only layout,parasitics,corners,slack,electrical``
     - +0.127 (sign-off, extracted)
     - 0
     - +0.056
     - 0
     - not run
     - 3567.4 x 1787.9
     - ``release_1_1.rst``
   * - ``acq_corr`` release 1.1 run, from an empty build folder
     - ``42bf1ad``
     - GDS, ``signoff run`` with every check, then ``--record`` and ``--release``: SIGNOFF PASS
     - +0.473 (sign-off, extracted)
     - 0
     - +0.052 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_1.rst``
   * - ``acq_engine`` release 1.1 run, from an empty build folder
     - ``42bf1ad``
     - GDS, ``signoff run`` with every check, then ``--record`` and ``--release``: SIGNOFF PASS
     - +0.127 (sign-off, extracted)
     - 0
     - +0.056 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_1.rst``
   * - both levels, first release 1.2 trial, from an empty build folder
     - ``0e0f481``
     - GDS, ``make signoff``: ``18 passed, 3 failed``; partition sign-off failed (one SRAM pin's slew, recorded cell area), top failed ``make spares``
     - +0.738 and +0.083 (sign-off, extracted)
     - 0
     - +0.088 and +0.053 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - as above
     - ``release_1_2.rst``
   * - both levels, second release 1.2 trial, from an empty build folder
     - ``8cb6653``
     - stopped at the top's detailed routing
     - not run
     - not run
     - not run
     - 0
     - not run
     - as above
     - ``release_1_2.rst``
   * - ``acq_corr`` release 1.2 run, from an empty build folder
     - ``c547bd3``
     - GDS, ``signoff run`` with every check, then ``--record`` and ``--release``: SIGNOFF PASS
     - +0.712 (sign-off, extracted)
     - 0
     - +0.083 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_2.rst``
   * - ``acq_engine`` release 1.2 run, from an empty build folder
     - ``c547bd3``
     - GDS, ``signoff run`` with every check, then ``--record`` and ``--release``: SIGNOFF PASS; ``make spares`` fails on one cell
     - +0.142 (sign-off, extracted)
     - 0
     - +0.080 (shift, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_2.rst``
   * - both levels, second build of ``c547bd3`` from another empty build folder
     - ``c547bd3``
     - GDS (layout only); final DEFs identical to the release run's
     - not run
     - not run
     - not run
     - 0
     - not run
     - as above
     - ``release_1_2.rst``
   * - ``acq_corr`` release 1.3 run, from an empty build folder: release 1.2's base, then its change in metal only
     - ``d69e2fe``
     - base identical to release 1.2's; ``7_eco``, GDS, ``signoff run`` with every check, then ``--record`` and ``--release`` at ``ad5836a``: SIGNOFF PASS
     - +0.710 (sign-off, extracted)
     - 0
     - +0.083 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_3.rst``
   * - ``acq_engine`` release 1.3 run, from an empty build folder: release 1.2's base, then its change in metal only
     - ``d69e2fe``
     - base identical to release 1.2's; ``7_eco``, GDS, ``signoff run`` with every check, then ``--record`` and ``--release`` at ``ad5836a``: SIGNOFF PASS; ``make spares`` fails on the base's one cell
     - +0.142 (sign-off, extracted)
     - 0
     - +0.080 (shift, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_3.rst``
   * - both levels' later base stages, from a copy of the release 1.3 run's folder
     - ``ad5836a``
     - partition ``5_3_eco_slew`` and ``6_final``, top ``5_3_eco_func`` to ``6_final``; layouts identical to release 1.2's
     - not run
     - not run
     - not run
     - 0
     - not run
     - as above
     - ``release_1_3.rst``
   * - both levels, first release 1.4 run, from an empty build folder
     - ``c3c419f``
     - partition signed off but for the bench (``test=reset_busy``), top stopped in its ECO rounds once the new tests found a fault of the RTL
     - +0.791 (partition, flow report)
     - 0
     - +0.071 (partition, flow report)
     - 0
     - 0 router violations
     - as above
     - ``release_1_4.rst``
   * - ``acq_corr`` release 1.4 run, from an empty build folder
     - ``167bc63``
     - GDS, ``signoff run`` with every check, then ``--record`` and ``--release``: SIGNOFF PASS
     - +0.785 (sign-off, extracted)
     - 0
     - +0.070 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_4.rst``
   * - ``acq_engine`` first release 1.4 top, from an empty build folder
     - ``167bc63``
     - GDS, ``signoff run``: every check but ``goals`` (die 6,379,942 um2 against 6,378,300), ``levels`` and ``record`` passed
     - +0.280 (sign-off, extracted)
     - 0
     - +0.073
     - 0
     - 0 router violations, DRC and LVS pass
     - 3568.3 x 1787.9
     - ``release_1_4.rst``
   * - ``acq_engine`` release 1.4 run, rebuilt from its floorplan in the same folder
     - ``7b52fe7``
     - top rebuilt from its floorplan (core of RTL freeze), then ``5_10_clock_pins`` and ``6_final`` again at ``60adddb``; GDS, ``signoff run --record`` and ``--release``: SIGNOFF PASS
     - +0.139 (sign-off, extracted)
     - 0
     - +0.065 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_4.rst``
   * - ``acq_corr`` first release 1.5 run, diodes at every block pin, from an empty build folder
     - ``98317da``
     - GDS, ``signoff run`` (29 checks pass), strict antenna deck fails one net at 201.84
     - +0.784 (sign-off, extracted)
     - 0
     - not recorded here
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_5.rst``
   * - ``acq_engine`` first release 1.5 run, same folder
     - ``98317da``
     - GDS, ``signoff run``: fails ``electrical`` (one SRAM output at 67.96 fF against 64) and ``record``
     - not recorded here
     - 0
     - not recorded here
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_5.rst``
   * - ``acq_corr`` release 1.5 run, tie cells beside the block pins, from an empty build folder
     - ``0bcd967``
     - GDS, ``signoff run`` (fails ``record`` alone), then ``--record`` and ``--release``: SIGNOFF PASS; strict antenna deck clean
     - +0.784 (sign-off, extracted)
     - 0
     - +0.038 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_5.rst``
   * - ``acq_engine`` release 1.5 run, same folder
     - ``0bcd967``, at ``6a28e54`` from the slew stage on
     - GDS, ``signoff run`` (fails ``record`` and ``levels``), then ``--record`` and ``--release``: SIGNOFF PASS; strict antenna deck clean
     - +0.065 (sign-off, extracted)
     - 0
     - +0.051 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_5.rst``
   * - ``acq_corr`` release 1.6 run, from an empty build folder
     - ``f4c3bd3``
     - GDS, ``signoff run``: SIGNOFF PASS (layout equal to release 1.5's), then ``--release``; strict antenna deck clean
     - +0.784 (sign-off, extracted)
     - 0
     - +0.038 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 861.6 x 1239.8
     - ``release_1_6.rst``
   * - ``acq_engine`` release 1.6 run, same folder
     - ``f4c3bd3``
     - GDS, ``signoff run`` (fails ``record``), then ``--record`` and ``--release``: SIGNOFF PASS; strict antenna deck clean
     - +0.111 (sign-off, extracted)
     - 0
     - +0.069 (func, fast)
     - 0
     - 0 router violations, DRC and LVS pass
     - 3567.4 x 1787.9
     - ``release_1_6.rst``

The worst setup path of the partition at 14 bits is a read of a 2P bank into
its output register (6.9 ns of clock-to-output), and of the top a register-to-register
path of the core clock. Both meet the target for this stage, a worst slack no
worse than -0.41 ns.

The routed and placed layouts of both levels (``acq_corr_routed.png``,
``acq_engine_routed.png``, ``acq_corr_placed.png``, ``acq_engine_placed.png``)
are the release 1.6 run's, made by ``make corr-image`` and ``make top-image``,
and ``acq_corr_spares.png`` and ``acq_engine_spares.png`` show the same
layouts' cells with the spare cells highlighted (``make spare-images``).
``acq_corr_eco.png`` and ``acq_engine_eco.png`` show release 1.3's change in
metal only, with the used spares and the patched nets in the first colour and
the nets that the router moved beside them in the second (``make eco-images``
at ``34ab561``).
