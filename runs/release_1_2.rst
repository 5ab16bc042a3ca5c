Release 1.2
===========

Release 1.1 signed off at both levels with no spare cell, so no later
functional fix could be made in the metal layers alone. Release 1.2 gives both
levels a planned set of spare groups, shows that the base rebuilds exactly,
and closes three weak points of release 1.1: no stage repaired hold at the
slow corner, no stage sized the drivers of slow data edges, and two figures of
the integration notes were carried from an older run. The RTL is unchanged.

Release run
-----------

Release 1.2 is built by ``make signoff`` on a clean clone of ``c547bd3``
with an empty build folder, at 8 threads, beside a second build of the same
commit: about 100 minutes, ``21 passed, 1 failed``. Sign-off passed at both
levels (29 checks at the partition and 30 at the top, where the clone has no
lock to compare). The failed step is ``make spares``, on the reach of one cell
at the top (section Spare cells). Its negative run did not start, since make
stopped at the failed check. Run afterwards on the same databases, it first
stopped on the spares' do-not-touch marks (ODB-0362, ODB-0372), and with
``499d582``, which takes the marks off before planting a fault, it failed on
both planted faults as it should. While
the run's partition and top sign-off ran, the recorded figures that the
spares move were renewed (``signoff run --record --only placement`` on the
first trial's partition, ``--only exceptions,placement`` on this run's top,
both committed and pulled into the clone): the cell areas, 278,700 and
344,876 um2 against release 1.1's 268,578 and 323,840, and the top's
excepted endpoints, 2,564 against 2,566, since two antenna diodes on a bounded
net of release 1.1 (``ANTENNA_27``, ``ANTENNA_28``) are not in this layout.

``make handoff`` then ran on the same folder with the clone at ``aef0d5d``,
whose changes after ``c547bd3`` touch only the record, the hand-off scripts
and the build comparison, so that no stage was redone: it passed in 5.5
minutes, with a manifest of 69 files naming ``aef0d5d`` and none of the 2,310
compared port rows faster on the views than on the netlist by more than 30 ps
(501 not representable, as before). A first attempt stopped, since the
hand-off then ran the spare check with its verdict; ``aef0d5d`` writes the
lists alone. A file with a garbage name, a congestion report of the top's
slew stage, stood in the clone's root and was removed before the hand-off
(section Not done or not met). ``make handoff-negative`` failed on one of its
planted faults: the shift-mode fast model without its arc from ``ring_clk_i``
to ``core_clk_o`` passed the port comparison (section Not done or not met);
with that one case left out in a scratch copy, every other planted fault
failed as it should. From the project root on the same databases,
``signoff run --record`` wrote both levels' figures to ``runs/signoff.csv``,
and ``signoff run --release`` passed at both levels (30 checks at the
partition and 31 at the top, the lock included).

Two trials led to it.

- ``make signoff`` on a clean clone of ``0e0f481`` with an empty build
  folder failed the partition's sign-off on one SRAM address pin,
  ``u_bank1.u_ram/B_ADDR[6]`` at 0.693 ns against its Liberty limit of
  0.595 ns, and on the recorded cell area (278,700 um2 against release 1.1's
  268,578, more than 2%). The new slew stage's ``repair_design`` had put a
  ``sg13g2_buf_1`` on a long wire to the pin by its own wire estimate. The
  top failed ``make spares``: legalization had moved one inverter of a
  three-row group into the band under the partition row, and three cells in
  the 40 um strip east of the front-end macro lay up to 109.7 um from a group,
  since no three-row group fitted the strip. Commits ``8cb6653`` and
  ``c547bd3`` read the extracted wires again after the slew stage's first
  reroute, hold SRAM pins to 0.5 ns there, and give the groups five rows on a
  180 x 150 um grid, two rows clear of every keep-out. The recorded cell areas
  were renewed from this trial (``signoff run --record --only placement``).
- A second clean run on ``8cb6653`` was stopped at the top's detailed
  routing once the trial above had shown the groups' fault.

Spare cells
-----------

Each group holds 13 spare cells and four ties, 17 cells and 261 um2 (section
Spare cells of ``doc/plan.rst``). The groups are placed after global
placement, locked after legalization, and listed with their places in
``spares_placed.tsv``. ``make spares`` reads each level's final database
against that list.

.. list-table:: Spare cells on the final databases (``make spares``, release 1.2 run)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - groups, cells
     - 34, 578
     - 57, 969
   * - spare area
     - 8,883 um2
     - 14,893 um2
   * - share of the other standard cells' area
     - 3.32% (267,417 um2)
     - 4.66% (319,309 um2)
   * - share of the core outside the macros and the partition row
     - 1.27% (699,114 um2)
     - 1.30% (1,141,912 um2)
   * - inputs tied within their group, outputs open
     - 1,088, 442
     - 1,824, 741
   * - farthest logic cell from a group
     - 88.8 um (``_15621_``)
     - 198.5 um (``wire14064``), the only one over 100 um
   * - verdict
     - pass
     - FAIL on the reach

Every listed spare is where legalization left it, locked and marked
do-not-touch, with every input on a tie of its own group and no output on a
net, at both levels. The spare area is over the 2% asked of the cell area at
both levels, since the 100 um reach sets the count where the logic is spread
thin, and about 1.3% of the area open to standard cells. The partition's
groups stand in each of its four copies, so the chip holds 2,312 spare cells
in the partitions and 969 at the top.

The top misses the reach at one cell. ``wire14064``, a ``sg13g2_buf_2``
repeater that the repair of global routing placed at the south end of the
40 um strip between the front-end macro's halo and the reference SRAMs'
column, lies 198.5 um from the nearest group. When the groups were placed, no
logic stood within 100 um of that end of the strip, so the grid left it
empty. The groups cover the cells that exist after global placement, and a
later repeater can land where none did. Placing a group on every free stretch
of rows wide enough for one, whether or not logic stands there yet, would
cover such repeaters; that was not built or run in this release.

The negative run removes ``spare_03_nand2_0`` from the partition and
disconnects ``spare_05_nor2_1/B`` at the top; the check fails each
(``FAIL  spare_03_nand2_0: removed``, ``FAIL  spare_05_nor2_1/B: floating``,
run after the release run with ``499d582``).
Its first version tested only pins of signal type, so a flop's clock pin,
whose type is CLOCK, was left floating by the insertion and passed the check
on a trial database; both now take every signal and clock pin.

A base that rebuilds
--------------------

Beside the release run, a second clone of ``c547bd3`` built both levels from
another empty build folder at the same 8 threads (``make corr-final corr-gds
corr-abstract top-final top-gds``, 54 minutes, the two runs side by side).
``make rebuild-compare REBUILD=<second build>`` compares the final DEF of each
level byte for byte, and the GDS record by record with the dates of the
library and its structures blanked, since KLayout writes the time of
streaming there.

.. list-table:: Rebuild comparison (``make rebuild-compare``, first 16 hex digits of each checksum)
   :header-rows: 1

   * - Level
     - Final DEF, sha256
     - Stream, sha256 with dates blanked
   * - ``acq_corr``
     - identical, ``487365ba0fc42c90``, 58,565 components, 19,968 nets
     - identical, ``ab93e26dbace5897``, 341 structures
   * - ``acq_engine``
     - identical, ``9cfea3685f0927a7``, 77,976 components, 21,559 nets
     - identical, ``84ffeb86949f8d1e``, 415 structures

The final databases and netlists of the two builds are also identical byte for
byte; the streams differ only in their dates. The same comparison on release
1.1's partition DEF, between the release run on ``42bf1ad`` and its repeat on
``4fc31b1`` (which changed only the top's later stages), was identical as well.
The negative run moves one component by a site in a copy of the partition's
DEF and compares the partition's stream with the top's; both fail.

Hold at the slow corner
-----------------------

Sign-off times hold at the slow, typical and fast corners. The stages that
repair hold before routing (the partition's clock tree and global routing, the
top's balance, shift-hold and global routing stages) load the slow and fast
corners together, and ``repair_timing -hold`` repairs against both. The top's
ECO rounds and closing stages work one corner a session on sign-off's
extraction, and until release 1.1 only the fast session repaired hold. The
slow session now repairs setup and then hold, and the fast session hold. The
typical corner is repaired by no stage: every path's delays lie between those
of the other two corners, and on the release run its worst hold is
+0.171 ns in the partition and +0.166 ns at the top, between the slow
corner's +0.321 and +0.285 ns and the fast corner's +0.083 and +0.080 ns.

.. list-table:: Worst setup and hold before and after the closing stages (``make stage-timing``, release 1.2 run: this flow's extraction with sign-off's capacitance scale, one corner and mode a session)
   :header-rows: 1

   * - Level and stage
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - partition, ``5_2_detail_route``
     - +0.710 / +0.318 ns
     - +2.782 / +0.083 ns
     - +0.949 / +0.441 ns
     - +2.782 / +0.147 ns
   * - partition, ``6_final``
     - +0.712 / +0.321 ns
     - +2.784 / +0.083 ns
     - +0.957 / +0.437 ns
     - +2.784 / +0.147 ns
   * - top, ``5_2_detail_route``, before the ECO rounds
     - -0.385 / +0.019 ns
     - +2.678 / -0.046 ns
     - +4.490 / -0.374 ns
     - +6.657 / -0.231 ns
   * - top, ``5_5_eco_slew``, after the ECO rounds
     - +0.142 / +0.286 ns
     - +2.634 / +0.085 ns
     - +4.510 / +0.286 ns
     - +6.665 / +0.080 ns
   * - top, ``6_final``, after the closing stages
     - +0.142 / +0.285 ns
     - +2.634 / +0.085 ns
     - +4.510 / +0.286 ns
     - +6.664 / +0.080 ns

Each cell gives setup and then hold. The partition has no ECO round; its
slew stage changed hold by at most 4 ps. At the top the worst slow-corner
hold before the ECO rounds is in ``shift`` (-0.374 ns); in release 1.1 it was
``trk_ready_i`` in ``func``, -0.455 ns by the same session on that run's
``5_2_detail_route`` (an own session of ``scripts/stage_timing.tcl``, run
once). The ECO rounds now leave hold at +0.286 ns at the slow corner in both
modes, repaired there, and the closing stages found nothing more to repair.

Slew on data nets
-----------------

The constraints of both levels now limit every transition to 0.8 ns on data
and 0.4 ns on clocks (section Design rules of ``doc/plan.rst``). Before, the
only limit was the Liberty's 2.507 ns, which no net reached, so no stage sized
a weak gate up. The partition's worst setup path in release 1.1 ended in the
``u_ingest`` carry chain, whose last gates drove 74 and 86 fF with 0.8 and
1.1 ns edges. Placement repairs with 20% margin on the limit and global
routing with 25%, and a new partition stage, ``5_3_eco_slew``, repairs on the
extracted wires at the slow corner and then reads them once more, resizing a
buffer or adding one beside any other driver whose net is still over 0.72 ns,
or over 0.5 ns at an SRAM pin. The top's ``5_5_eco_slew`` does the same. The
port buffers, which the partition adds after its last repair before routing,
were the other cause: ``port_input_0``, the buffer of ``scan_mode_i``, drove
14 loads over about 0.23 pF of wire as a ``sg13g2_buf_2``, 1.026 ns on the
release run's routed partition, and the slew stage made it a
``sg13g2_buf_4``.

.. list-table:: Worst transition at the slow corner (``make slews``, sign-off's parasitics, functional constraints)
   :header-rows: 1

   * - Level and nets
     - Release 1.1
     - Release 1.2
     - Limit
   * - partition, data
     - 1.635 ns (``_17154_/B``, a ``sg13g2_nor3_1`` output)
     - 0.631 ns (``u_search.power_q[16]$_DFF_P_/D``)
     - 0.8 ns
   * - partition, clock
     - 0.337 ns
     - 0.357 ns
     - 0.4 ns
   * - top, data
     - 1.896 ns (``wire7993/A``, a ``sg13g2_a221oi_1`` output)
     - 0.682 ns (``place9124/A``)
     - 0.8 ns
   * - top, clock
     - 0.360 ns
     - 0.254 ns
     - 0.4 ns

In release 1.1, 343 partition pins and 163 top pins were over 0.8 ns (an own
session on that run's databases with sign-off's slow parasitics). Sign-off
checks the new limits with its own extraction and finds no pin over them at
either level, nor over an SRAM pin's own 0.595 ns (worst 0.466 ns in the
partition). The partition's worst setup rose from +0.473 to +0.712 ns, and its
worst path is now an SRAM read (``u_bank1.u_ram/A_DOUT[2]`` to its read
register), no longer the ``u_ingest`` carry chain.

Integration figures
-------------------

``make handoff`` now writes ``clock_arrivals.tsv``: the mean, earliest and
latest arrival of ``core_clk``, ``sample_clk`` and ``ring_clk`` at the top's
own flops and latches in ``func``, from the clock's source, on the top's
netlist with sign-off's parasitics and constraints, each register's active
edge taken midway between its early and late arrival with the 5% derates.
This is the mean from which the top's port budgets count, computed by the
same procedure as in the constraints. On the release 1.1 databases it gave
the two carried figures exactly (``sample_clk`` 0.474 and 0.196 ns,
``ring_clk`` 3.863 and 1.609 ns). ``doc/integration.rst`` now takes them from
the release run.

Release 1.1 against 1.2
-----------------------

.. list-table:: Release 1.1 (run on ``42bf1ad``) against release 1.2 (run on ``c547bd3``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Source
   * - spare groups, cells and area, partition
     - none
     - 34, 578, 8,883 um2
     - ``make spares``
   * - spare groups, cells and area, top
     - none
     - 57, 969, 14,893 um2
     - same
   * - placed cells, partition and top (each partition counted four times in all)
     - 20,203 and 22,130, 102,942 in all
     - 21,096 and 23,646, 108,030 in all
     - sign-off ``placed_cells``
   * - synthesized cells in all levels, buffers and ties aside
     - 73,207
     - 73,207
     - sign-off ``all_levels_cells``
   * - utilization, routed (``make utilization``), partition and top
     - 59.0% and 58.8%
     - 60.1% and 59.9%
     - ``make utilization``
   * - leakage on the workload, typical corner, partition and top
     - 4.15 and 6.21 uW
     - 4.32 and 6.51 uW
     - sign-off ``power``
   * - clock power, partition and top
     - 4.76 and 7.31 mW
     - 4.65 and 7.13 mW
     - same
   * - total power, partition and top
     - 23.9 and 122.8 mW
     - 23.8 and 122.3 mW
     - same
   * - partition setup, slow: func, shift
     - +0.473, +1.075 ns
     - +0.712, +0.957 ns
     - sign-off ``slack``
   * - partition hold, slow: func, shift
     - +0.243, +0.363 ns
     - +0.321, +0.437 ns
     - same
   * - partition setup, fast: func, shift
     - +2.830, +2.830 ns
     - +2.784, +2.784 ns
     - same
   * - partition hold, fast: func, shift
     - +0.052, +0.104 ns
     - +0.083, +0.147 ns
     - same
   * - top setup, slow: func, shift
     - +0.127, +4.205 ns
     - +0.142, +4.510 ns
     - same
   * - top hold, slow: func, shift
     - +0.275, +0.275 ns
     - +0.285, +0.286 ns
     - same
   * - top setup, fast: func, shift
     - +2.735, +6.538 ns
     - +2.752, +6.664 ns
     - same
   * - top hold, fast: func, shift
     - +0.056, +0.056 ns
     - +0.085, +0.080 ns
     - same
   * - worst data slew, slow, partition and top
     - 1.635 and 1.896 ns
     - 0.631 and 0.682 ns
     - ``make slews``
   * - worst clock slew, slow, partition and top
     - 0.337 and 0.360 ns
     - 0.357 and 0.254 ns
     - same
   * - core clock insertion, slow and fast
     - 3.604 and 1.492 ns
     - 3.677 and 1.548 ns
     - ``make clock-insertion``
   * - core clock skew, slow and fast
     - 0.443 and 0.185 ns
     - 0.526 and 0.224 ns
     - same
   * - register spread at the slow corner, partition and top
     - 0.146 and 0.218 ns
     - 0.187 and 0.210 ns
     - same
   * - partition clock pins at the first cell inside, slow
     - within 35 ps
     - within 12 ps
     - same
   * - hold buffers, partition and top
     - 254 and 649
     - 279 and 698
     - ``6_final_timing.rpt``
   * - link outputs change after ``core_clk_o``, fast; stable before the next edge, slow
     - 0.616 and 5.618 ns
     - 0.698 and 4.962 ns
     - ``link_window.tsv``
   * - ``trk_ready_i`` hold, fast; setup, slow
     - +0.271 and +2.524 ns
     - +0.190 and +2.616 ns
     - same
   * - rebuild of the base from an empty folder
     - partition DEF identical between two runs of which the second changed
       only the top's later stages; not compared at the top
     - DEF identical at both levels, streams identical but for their dates
     - ``make rebuild-compare``

The skew rose by 83 ps, with the partitions' registers later against the top's
SRAMs (3.152 to 3.677 ns, against 3.161 to 3.604 ns), and stays 0.124 ns under
the design aim of 0.65 ns. The partition's registers spread more (0.187 against
0.146 ns) and its four clock pins less (12 against 35 ps at the first cell
inside). The hold buffers rose by 25 and 49, and the worst hold slack rose at
every corner in both modes; the runs do not separate the share of the repair
at the slow corner from that of the other changes. The link's outputs are stable 0.656 ns less before the next edge at
the slow corner, 0.962 ns above the bound, and ``trk_ready_i``'s fast-corner
hold fell by 81 ps, 0.190 ns above zero.

Not done or not met
-------------------

- ``make spares`` fails at the top on one cell beyond the reach of 100 um
  (``wire14064``, 198.5 um), a repeater placed by the repair of global
  routing in a strip that had no logic when the groups were placed (section
  Spare cells). The fix, a group on every free stretch of rows whether or not
  logic stands there yet, was not built or run.
- The spares take 3.32% and 4.66% of the other cells' area, against about 2%,
  since the reach sets the count; 1.27% and 1.30% of the area open to
  standard cells.
- ``make handoff-negative`` fails: its planted removal of the arc from
  ``ring_clk_i`` to ``core_clk_o`` in the top's shift-mode fast model is no
  longer caught. The port comparison takes one worst path per port and check,
  and at ``trk_valid_o`` in ``shift`` that is now the ring clock's port budget
  (+0.279 ns on the netlist), not the bound at ``core_clk_o`` that the arc
  changes; the model without the arc read +0.288 ns there. Comparing each
  port's worst path per clock would restore the case; it was not written.
- The top's slew stage writes a congestion report under a garbage file name
  in the checkout's root, after its second ``reroute_changed``, which had no
  cell to place and ended the incremental route without a report name. It
  was seen in both builds of ``c547bd3`` and in the trial before. The flow was
  not changed after the release run, so the file must be removed before
  ``make handoff`` or its manifest is marked dirty.
- The typical corner is repaired by no stage; its hold lies between the other
  two corners' on this run, which is measured, not proved for every path.
- ``clock_arrivals.tsv`` covers ``func`` only, so the shift-mode mean of
  ``ring_clk`` in the integration notes' port budgets is release 1.1's.
- The figures of release 1.1 for the slews (343 and 163 pins over 0.8 ns, the
  worst edges) and for the top's hold before the ECO rounds (-0.455 ns) come
  from own sessions on that run's databases, not from a project target of
  that run.
