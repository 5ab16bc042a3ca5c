Partition clock tree, routing and layout
========================================

The partition is taken from detailed placement to a routed, filled database
and a GDS by five stages of its own (``make corr-gds``): clock tree
(``4_1_cts``), global route with repair and antenna diodes
(``5_1_global_route``), detailed route (``5_2_detail_route``), fill
(``6_final``) and the KLayout stream. The stages from the clock tree to the
GDS took 21 minutes on 4 threads, 17 of them in detailed routing.

Clock tree
----------

The tree builder gives the four clock gates a tree of their own beside the
register tree, three buffers deep, while the register tree is eight to nine
buffers deep. In the first tree the registers behind the gates were clocked
about 1.2 ns before the others (slow corner, placement parasitics)::

       0.68         network latency u_control.twiddle_data_o[25]$_DFF_PN0_/CLK
               1.91 network latency u_ingest.real_carry_q[17]$_DFF_P_/CLK
               1.23 skew

Each gate is now moved onto the net of the register tree, within 150 um and
under the fanout limit, whose arrival is the registers' mean arrival less the
delay from the gate's pin to its own registers, and the gates' own tree is
removed. The SRAM clock pins are taken off the net before the tree is built
and hung the same way on a register tree net 0.3 ns ahead of the mean arrival
at their read registers. The builder left 16 loads on the first buffer of the
record gate's tree, which sign-off refused (``fanout``), so any tree buffer
over 8 loads is cloned and its loads are split by location.

.. list-table:: Core clock after routing, extracted with the kit's rules and cut resistances
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Insertion delay, SRAM pins to latest register (ns)
     - 1.23 to 1.96
     - 0.52 to 0.82
   * - Spread including the early SRAM clocks (ns)
     - 0.73
     - 0.30
   * - Mean register arrival, sign-off (ns)
     - 1.656
     - 0.664
   * - Register skew, sign-off (ns)
     - 0.466
     -
   * - Worst SRAM read slack (ns)
     - +0.817 (``u_bank0.rd_data_o[28]``)
     - +5.313
   * - Worst SRAM input hold slack (ns)
     - +0.218 (``u_bank0.u_ram/B_DIN[0]``)
     - +0.097 (``u_bank1.u_ram/B_DIN[8]``)

The ring clock tree spans 0.99 to 1.13 ns at the slow corner and 0.41 to 0.48 ns
at the fast one. Timing repair ran in the flow constraints after the tree, with
the constraints read again with the built tree, and at global route. With a
hold margin of 0.10 ns the first routed run met hold at sign-off by only
0.018 ns. A margin of 0.15 ns gives 0.085 ns, for 305 hold buffers after the
tree and 29 at global route (334 in all, against about 300 budgeted).

Extraction for the reports
--------------------------

The platform's RC settings, sourced by every stage, also write their via
resistances into the database, ten times below the technology LEF (Via1 2 ohm
for 20). Extracted with those values and the flow's own rules, the SRAM clocks
seemed 0.6 ns earlier and an SRAM input missed hold by 0.323 ns, while
sign-off measured +0.018 ns. The final report and the abstract therefore set
each cut layer's resistance from the technology LEF again and extract with the
kit's ``IHP_rcx_patterns.rules``, which sign-off uses too. The report then
read a worst hold of +0.027 ns on the same database.

Routing
-------

Global routing uses adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 on
Metal4 and Metal5, and had no overflow (26% of the resources used, 1,297,893 um).
Antenna repair at global route added 47 jumpers and 146 diodes. After detailed
routing, ``check_antennas`` found 9 nets, which took 12 diodes and one round of
repair and rerouting. Detailed routing ended with no violation. Fill uses
``sg13g2_fill_8`` to ``sg13g2_fill_1`` only (38,350 cells).

.. list-table:: Sign-off, ``--only timing,layout`` and ``--only drc,lvs``
   :header-rows: 1

   * - Figure
     - First routed run
     - Final run
   * - Setup slack, worst mode and corner (ns)
     - +0.793
     - +0.813
   * - Hold slack, worst mode and corner (ns)
     - +0.018
     - +0.085
   * - Fanout over 8
     - 1 (``clkbuf_0_u_control.record_clock``, 16)
     - 0
   * - Hold buffers
     - 172
     - 334
   * - Router violations
     - 0
     - 0
   * - Placed cells, without fill
     -
     - 19,541
   * - Utilization (sign-off)
     -
     - 58.7%
   * - Static drop
     -
     - 0.05%
   * - DRC and LVS
     - pass
     - pass

The final run passed every check of the groups timing and layout, and drc
(886 s) and lvs (452 s). The check ``crossings``, run alone, fails only because
the sign-off configuration lists no ``[[crossing]]`` entry yet (88 crossings,
grouped into the reset synchronizers, the three toggle synchronizers, the held
word, ``verdict_q`` to ``accepted_o`` and ``part_id_i``). The lockup latches
add no crossing, and no chain ends on a synchronizer's first stage. The other
sign-off groups and the flat timing with the top were not run.
