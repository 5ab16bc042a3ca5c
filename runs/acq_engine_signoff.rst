Top sign-off: three routed tops and the flat checks
===================================================

Four tops were routed on the signed-off partition (``runs/acq_corr_signoff.rst``)
and each was given a whole ``signoff run signoff/acq_engine.toml``. Each run's
failures set the fixes of the next. Run 6 (commit ``355ff50``'s flow) failed one
item of sign-off, and the project's flat timing failed on two scan port paths
by 20 and 38 ps. Run 7 (commit ``4e4a2df``'s flow, on the partition with diodes
at its SRAM inputs) is described at the end.

.. list-table:: Whole sign-off runs of the top
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Failed checks
   * - run 3, flow of ``3bcd3ab``
     - +0.193
     - -0.190 (shift, fast)
     - crossings, constrained, equiv, rtl, slack, electrical, levels
   * - run 4, lockup latches in the RTL, ECO in shift
     - +0.387
     - -0.002 (func, fast)
     - slack, clocks, electrical
   * - run 6, ECO in both modes, leaf taps
     - +0.198 (func, slow)
     - +0.003 (shift, fast)
     - electrical (one SRAM pin)

Run 3
-----

The first top with the ring tree delayed to the core tree in shift, a tie cell
for every constant load and lockup latches between each partition's chains,
which the stitch added. DRC (1,904 s) and LVS passed. Sign-off failed on::

    fail crossings: 8 crossings with no [[crossing]] entry: scan_lockup_u_corr0_0 (core_clk) to u_corr0.scan_in_i[1] (ring_clk) ...
    fail slew/func/slow_1p08V_125C: 35 pins over; worst partition_diode_528/A 7.077 ns (at most 2.507)
    fail hold/shift/fast_1p32V_m40C: -0.19021 ns (at least 0), scan_in_i[5] to u_corr1/scan_in_i[0]
    fail crossings/func: core_clk to ring_clk: no bound on the paths to u_corr0/scan_in_i[0] ...
    fail macros: 12 of 1686 macro inputs differ from the synthesised netlist: u_corr3/scan_in_i[1] ...

The slew misses were all on ``scan_mode_i``, which no port buffer or repair had
touched because case analysis holds it constant in the flow. The scan inputs'
false path outside shift removed the crossing bound that sign-off requires,
and the latches that the flow added in front of the partitions' scan inputs
rewired macro inputs, which equivalence does not accept. The latches moved into
the RTL (``lockup_latch`` on the core clock), the scan inputs got a 16 ns bound
outside shift, ``scan_mode_i`` is buffered with its case analysis lifted for
repair, and an ECO stage repairs shift hold on extracted wires.

Run 4
-----

The remaining misses were a 2.5 ps hold miss at an SRAM data input in func at
the fast corner, a 550 um net driven by one ``a221oi_1`` (3.02 ns of slew), a
lockup latch on a 1 mm ring tree net (169 ps of clock slew at the typical
corner), and an SRAM clock pin that the balance stage had tapped on a branch
net, which came out 0.67 ns ahead of the registers and took the skew over both
levels to 1.24 ns. Wires over 400 um now get repeaters, an ECO round runs in
each mode on the extracted database, every register or latch on a tree net
over 300 um gets its own buffer on all three trees, SRAM clock pins are tapped
on leaves only, and the balance stage estimates clock wires at Metal5's RC.

Run 6
-----

``signoff run`` passed every check but one::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sig_spec1.u_ram/A_DIN[7] 0.6519 ns (at most 0.5952)

The ECO stages repair slew on the wires they find and then route every net
again, so a net that the second route made longer is not repaired. This miss
stands in ``signoff/pending``.

.. list-table:: Run 6 figures (``build/signoff/acq_engine/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.198 / +1.528 / +2.310 ns
   * - hold slack, func, slow / typical / fast
     - +0.234 / +0.129 / +0.064 ns
   * - setup slack, shift, slow / typical / fast
     - +2.975 / +4.984 / +6.086 ns
   * - hold slack, shift, slow / typical / fast
     - +0.212 / +0.104 / +0.003 ns
   * - port skew
     - 0.454 ns
   * - placed cells at the top, cells in all levels
     - 20,650, 73,207
   * - wire length, vias
     - 1,784,735 um, 138,136
   * - router violations, DRC violations
     - 0, 0
   * - power (workload, typical corner), of which macros
     - 122.3 mW, 103.9 mW
   * - static IR drop, VDD at the top
     - 0.071% (0.85 mV), fed over the whole TopMetal2 straps (see below)

Scan shift on run 6
-------------------

``make top-scan-sim top-scan-sim-negative`` on run 6's netlists, after the
script learned to follow a lockup latch at the top back into the partition
chain before it (it had stopped on the first one)::

    chain 0: 256 bits out after exactly 484 cycles
    chain 1: 256 bits out after exactly 485 cycles
    chain 2: 256 bits out after exactly 484 cycles
    chain 3: 256 bits out after exactly 484 cycles
    chain 4: 256 bits out after exactly 1517 cycles
    chain 5: 256 bits out after exactly 1517 cycles
    chain 6: 256 bits out after exactly 1517 cycles
    chain 7: 256 bits out after exactly 1517 cycles
    SCAN SHIFT PASS

The negative run, with one flop skipped in chain 1 and one inside ``u_corr1``
on chain 5, failed those two chains and no other.

Drop split on run 6
-------------------

``make drop-split`` on the sign-off runs of both levels passed every share:
VDD 0.050% in the partition and 0.071% at the top (0.120% in all), VSS 0.034%
and 0.058%, VDDA 0.128% and VSSA 0.135% at the 15 mA of the specification. The
top's VDD and VSS pins cover the whole length of each TopMetal2 strap, so
sign-off feeds the grid over every strap and not only at the west and east
ends that the plan names as the sources. These top figures are therefore
lower than the plan's feed would give; the item is open in the README.

Flat timing and the core clock
------------------------------

``make flat-timing`` on run 6 (sign-off parasitics of both levels, partitions
by instance, the top's port delays as its sign-off resolved them)::

    flat func slow_1p08V_125C: setup -0.020 ns (1 under 0), hold +0.234 ns (0 under 0), 0 unannotated drivers
    flat func fast_1p32V_m40C: setup +2.364 ns (0 under 0), hold +0.064 ns (0 under 0), 0 unannotated drivers
    flat shift slow_1p08V_125C: setup +0.978 ns (0 under 0), hold +0.207 ns (0 under 0), 0 unannotated drivers
    flat shift fast_1p32V_m40C: setup +5.312 ns (0 under 0), hold -0.038 ns (2 under 0), 0 unannotated drivers

Both misses are scan port paths through a partition, which the top's own run
times on the partition's Liberty and finds met: ``u_corr3`` chain 3's last
flop to ``scan_out_o[7]`` in func, and ``scan_in_i[6]`` to ``u_corr2``'s first
flop in shift. The worst paths across the partition boundary:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow, func (ns)
     - Hold, fast, func (ns)
     - Path of the worst setup
   * - broadcast
     - +4.891
     - +0.277
     - ``u_corr0/u_control.bcast_ready_o`` to ``u_rounds.ready_q[0]``
   * - record
     - +0.409
     - +0.277
     - ``u_corr0/u_control.rec_data_o[50]`` to ``u_records.trk_data_o[50]``
   * - ring
     - +33.329
     - +0.251
     - ``u_corr3/u_ring_node.u_port.data_o[6]`` to ``u_node.ring_data_o[6]``
   * - scan
     - -0.020
     - +0.228
     - ``u_corr3/u_engine.u_butterfly.ti_q[13]`` to ``scan_out_o[7]``
   * - reset
     - +1.591
     - no path
     - ``u_rf/pll_lock`` to ``u_corr3/u_core_crossing_reset.stage1_q/RESET_B``

Before the flat run took the top's resolved port delays, it averaged the
partitions' registers into each port budget's reference and showed a false
hold miss of 31 ps at ``ring_data_o[1]``.

``make clock-insertion`` read the core clock at 6,972 flop and SRAM clock pins
of both levels::

    core_clk slow_1p08V_125C: 6972 pins, largest 3.747 ns at u_corr3/u_control.rec_data_o[61]$_DFF_PN0_/CLK, smallest 3.044 ns at u_corr1/u_bank1.u_ram/B_CLK, mean 3.408 ns, skew 0.703 ns
    core_clk fast_1p32V_m40C: 6972 pins, largest 1.585 ns at u_corr3/u_control.rec_data_o[10]$_DFF_PN0_/CLK, smallest 1.253 ns at u_corr1/u_bank1.u_ram/B_CLK, mean 1.418 ns, skew 0.332 ns

Run 4 had read 1.240 ns of skew, from the SRAM pin on a branch net.

Run 7
-----

Run 7 is the flow of ``4e4a2df`` on the partition's second layout, with a
diode beside each of its SRAM inputs (``runs/acq_corr_signoff.rst``). Its
changes from run 6:

- The top's VDD and VSS pins are 2 um pieces at the west and east ends of the
  TopMetal2 straps (22 east and 19 west ends per net), so sign-off feeds the
  grid where the plan does. Run 6 had the whole straps as pins.
- A last ECO stage, ``5_5_eco_slew``, repairs slew and capacitance on the
  routed wires, with parasitics from an extraction in a session of its own,
  puts a buffer beside any SRAM input over 0.45 ns, and routes only the nets
  that it touched.
- The two ECO rounds ask for 0.10 ns more setup and hold on the scan ports of
  the chains through the partitions, and the func round repairs setup.

The first layout of run 7 (7a) failed ``routing``, ``lvs`` and
``parasitics`` on six open nets, all made by the last ECO's repair: the global
router had been started after the repair and never saw those nets. It now
starts before the repair. The GDS of that layout had also not been streamed
again, since make did not see the final stage's new DEF; the GDS now depends on
the database too. Run 7 then gave::

    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Run 7 figures (``build/signoff/acq_engine/report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.032 / +1.391 / +2.182 ns
   * - hold slack, func, slow / typical / fast
     - +0.259 / +0.148 / +0.071 ns
   * - setup slack, shift, slow / typical / fast
     - +2.780 / +4.861 / +6.043 ns
   * - hold slack, shift, slow / typical / fast
     - +0.330 / +0.180 / +0.075 ns
   * - worst setup path
     - ``u_corr3/scan_out_o[3]`` to ``scan_out_o[7]``, func, slow
   * - port skew
     - 0.312 ns
   * - placed cells at the top, cells in all levels
     - 20,821, 73,207
   * - wire length, vias
     - 1,807,520 um, 137,671
   * - router violations, DRC violations, LVS
     - 0, 0, clean
   * - power (workload, typical corner), of which macros
     - 122.2 mW, 103.9 mW
   * - static IR drop, worst rail at the top
     - 0.316% (3.8 mV), fed at the strap ends

The last ECO added six repair cells and, in this layout, no SRAM buffer; on
run 6's database the same stage had buffered four SRAM inputs, among them
run 6's 0.587 ns pin (0.652 ns in sign-off). The worst setup slack fell from
+0.198 to +0.032 ns: it is the scan output path below, which the partition's
second layout made slower.

``make drop-split``: VDD 0.049% in the partition and 0.294% at the top (0.344%
in all), VSS 0.034% and 0.316% (0.350%), VDDA 0.128% and VSSA 0.134% at 15 mA.
Fed at the strap ends, the top's VDD drop is four times run 6's.

``make top-scan-sim top-scan-sim-negative`` passed (the same chain lengths as
run 6), and ``make utilization channels vdda-density`` gave the figures of run 6,
since the floorplan and the analog straps did not change.

Flat timing and the core clock on run 7::

    flat func slow_1p08V_125C: setup -0.196 ns (2 under 0), hold +0.239 ns (0 under 0), 0 unannotated drivers
    flat func fast_1p32V_m40C: setup +2.242 ns (0 under 0), hold +0.064 ns (0 under 0), 0 unannotated drivers
    flat shift slow_1p08V_125C: setup +0.492 ns (0 under 0), hold +0.330 ns (0 under 0), 0 unannotated drivers
    flat shift fast_1p32V_m40C: setup +5.153 ns (0 under 0), hold +0.075 ns (0 under 0), 0 unannotated drivers

    core_clk slow_1p08V_125C: 6972 pins, largest 3.824 ns at u_corr3/u_control.rec_data_o[10]$_DFF_PN0_/CLK, smallest 3.052 ns at u_corr1/u_bank1.u_ram/A_CLK, mean 3.461 ns, skew 0.772 ns
    core_clk fast_1p32V_m40C: 6972 pins, largest 1.614 ns at u_corr3/u_control.rec_data_o[10]$_DFF_PN0_/CLK, smallest 1.258 ns at u_corr1/u_bank1.u_ram/A_CLK, mean 1.438 ns, skew 0.357 ns

The skew of 0.772 ns at the slow corner is within its 0.8 ns limit by 28 ps.
The shift hold miss of run 6 is met. The func setup miss on the scan outputs
is now -0.196 ns, where the top's sign-off on the partition's Liberty reads
+0.032 ns for the same path. Its last partition flop,
``u_engine.u_butterfly.ti_q[13]`` of ``u_corr3``'s chain 3, drives 0.241 pF
inside the partition and takes 1.36 ns from clock to output at the slow
corner, and the branch buffer that clocks all four partition pins drives
0.44 pF at 0.35 ns of slew. The top's part of the path is a chain of repeaters
over 3.3 mm to the west edge, which the ECO's setup repair could shorten by
only two resizes. It stands in ``signoff/pending``.

The strict antenna deck (``make antenna-strict``) found nothing in the
partitions and one top net over 220: a gate inside ``u_fft_bank1``'s SRAM at
(2471.66, 184.38) um with a ratio of 225.3 on Metal4. The top's flow puts no
diode at its own SRAM inputs, which the partition's flow now does. It stands
in ``signoff/pending``.

Not done
--------

The core clock is the tree builder's tree from the test mux, with a second
tree for the four partition pins, and no single trunk to the middle of the
strip. The root nets of both trees carry the tree builder's non-default rule
(double spacing), read from run 6's database. Diodes at the top's own SRAM
inputs and a buffer behind the last flop of each partition chain are not
built.
