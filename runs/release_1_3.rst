Release 1.3
===========

Release 1.3 changes the record's sum field from the power sum shifted right by
``2W - 5`` to the power sum shifted right by ``2W - 8``, still limited to
4,095, and gives every ``ID`` register a revision code in bits 7:4: 0 in
release 1.2, 1 from release 1.3 (interface specification, sections
Arithmetic, Records and Revision code). The change is made in the metal and
via layers alone on release 1.2's base, with the spare cells that release 1.2
placed for it, as a block takes a fix once its base masks exist. The plan is
in ``doc/plan.rst``, section Release 1.3 change in metal only.

Release run
-----------

Release 1.3 is built by ``make signoff`` on a clean clone of ``d69e2fe``
with an empty build folder, at 8 threads (the partition's change at 4):
116 minutes, ``29 passed, 2 failed``. It rebuilt each level's base as release 1.2 built it, changed it
with the stage ``7_eco``, and signed off the changed layouts: SIGNOFF PASS at
both levels (30 checks at the partition and 31 at the top, where the clone
has no lock to compare). The failed steps are ``make spares``, on the reach of
the one cell at the top that release 1.2 already missed (a miss of the base,
section Spare cells), and ``make eco-timing``, a fault of that script, fixed
after the run and run again on the same databases (below). Every other step
passed with its negative run failing, ``make base-compare``, ``make masks``,
``make eco-nets`` and ``make corr-lef-pins`` among them.

Three defects of the project's own scripts showed in the run, and were fixed
after it; none touches a layout.

- CI's early run of the top failed (``.ci/run`` on ``d69e2fe``: 12 passed, 1
  failed), since the top's sign-off configuration names the release's
  partition views, which CI does not build; ``966dd59`` gives the early run
  the base's views of the placed partition again.
- ``make eco-timing`` printed the rows of its first session and failed: it
  quoted the brackets of the 11 ``sum_high_q`` nets a second time and found
  them not in the timing graph. ``c9f835d`` takes the database's own names; the
  figures below come from the fixed script on the run's databases.
- A congestion report with a garbage file name stood in the clone's root
  again, written by the top's slew stage. Naming the report at
  ``-end_incremental`` (``502ce9b``) had not helped: in a session on the run's
  ``5_5_eco_slew_first.odb``, the global router wrote the report under the name
  given to ``-start_incremental``, and with none given there wrote nothing
  under the other name. ``ad5836a`` names it at every ``-start_incremental``
  that ``reroute_changed`` ends. A build of the fix from a copy of the run's
  folder redid the partition's ``5_3_eco_slew`` and ``6_final`` and the top's
  ``5_3_eco_func`` to ``6_final``, and gave all eight of release 1.2's recorded
  files again (``make base-compare``), with the reports in the stage's folder
  and no file in the clone's root. A first attempt, which ran the end from the
  reports' folder, stopped in the top's slew stage on ODB-0269 (the router
  could not write its markers to the clone's root); one that left the route
  open changed the partition's final database, though not its DEF, and the
  views taken from it. Neither was committed to main. The file was removed
  before ``make handoff``.

``make handoff`` then ran on the same folder with the clone at
``d69e2fe``, whose hand-off scripts the later commits do not change: it passed
in 6 minutes, with a manifest of 69 files naming ``d69e2fe``, 3,792 port rows,
2,706 compared with none failing and 897 not representable (501 in release
1.2: each port is now compared per clock, which adds the tracking link's rows
of every mode). ``make handoff-negative`` failed on every planted fault, the
removed ``ring_clk_i`` to ``core_clk_o`` arc among them (``trk_valid_o`` hold
against ``core_clk_o``, netlist 0.279 ns, view 1.270 ns). With the clone at
``ad5836a``, ``signoff run --record`` wrote both levels' figures to
``runs/signoff.csv`` (SIGNOFF PASS, 29 and 30 checks), and ``signoff run
--release`` passed at both levels on the same databases from the project
root, where the lock is compared (31 checks at the partition and 32 at the
top; 30 and 31 in the clone, which has no lock). ``make bench-gate GATE_NETLISTS=build`` ran the bench's
workload on both levels' changed netlists: at revision 1 it passed (code 1 read, sums
judged at a shift of 20, 24 records checked), and ``make bench-gate-negative
GATE_NETLISTS=build`` ran them expecting revision 0 and failed as it should,
on the code (``revision code 1 read, +revision=0 expected``) and on every
record's sum (433 against 54 on the first).

The base
--------

Both levels' base netlists, synthesized at ``ACQ_REVISION=0``, equal release
1.2's byte for byte, and so do the base's final layouts. ``make
base-compare`` checks the rebuilt base against the checksums recorded from
the release 1.2 run (``flow/base_release_1_2.tsv``):

.. list-table:: Base against release 1.2 (``make base-compare``, release 1.3 run, first 16 hex digits)
   :header-rows: 1

   * - Level
     - Final DEF
     - Database
     - Netlist
     - Stream, dates blanked
   * - ``acq_corr``
     - ``487365ba0fc42c90``
     - ``3d14878b4a981841``
     - ``dafd10f108dbbc58``
     - ``ab93e26dbace5897``
   * - ``acq_engine``
     - ``9cfea3685f0927a7``
     - ``d1375d4958c5a260``
     - ``d2358ee5b3f3e973``
     - ``84ffeb86949f8d1e``

All eight are identical to release 1.2's. The negative run offers the changed
layouts as the base and fails on each.

The change
----------

The patch is a readable file a level (``flow/acq_corr/eco_revision1.tsv``,
``flow/acq_engine/eco_revision1.tsv``), and the stage writes it back with the
places of its cells (``build/*/7_eco_patch.tsv``). The partition's patch
connects 40 pins and changes 39 nets: nine spares in two groups form the new
saturation (sum bits 35 to 32), NOT sum bit 35 for the adder cell that the
saturation's ``inv_4`` fed before, two inverted sum bits that the base does
not have, and the ``ID`` bit; the twelve field cells take their new data bits.
The top's patch connects 7 pins and changes 6 nets with two spares in one
group. No cell is added, removed, moved or resized (sign-off ``frozen``:
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
unchanged at both levels; ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0).

.. list-table:: Nets routed again (``make eco-nets``, release 1.3 run)
   :header-rows: 1

   * - Level
     - Nets
     - Of these, moved by the router
     - Wire length
     - Shapes changed per layer
   * - ``acq_corr``
     - 75 (sign-off ``nets_rerouted``: 74)
     - 36: 11 signal nets by a few segments, and 25 clock nets whose pin access
       the detailed router reworks on every run
     - +1,296.6 um
     - Metal1 230, Metal2 940, Metal3 338, Metal4 52, Metal5 1
   * - ``acq_engine``
     - 18 (sign-off: 18)
     - 12, all of them clock nets
     - +259.1 um
     - Metal1 56, Metal2 173, Metal3 67, Metal4 7

The router also moved neighbours and clock nets that the patch did not touch,
as it does on every run of the detailed router on a routed database (the
trials moved the same nets); the clock tree's cells, places and sinks are
the base's.

Masks
-----

``make masks`` XORs every layer of the base's stream with the changed one at
each level, and the top with its partitions merged, and counts the differing
shapes. Any change on a layer below Metal1 fails it; Metal5 and above are
flagged.

.. list-table:: Layers changed (``make masks``, release 1.3 run, differing shapes)
   :header-rows: 1

   * - Layer
     - ``acq_corr``
     - ``acq_engine`` with its four partitions
   * - Metal1
     - 49
     - 219
   * - Via1
     - 106
     - 463
   * - Metal2
     - 276
     - 1,152
   * - Via2
     - 264
     - 1,102
   * - Metal3
     - 169
     - 705
   * - Via3
     - 77
     - 318
   * - Metal4
     - 36
     - 149
   * - Via4
     - 2
     - 8
   * - Metal5
     - 1 (flagged)
     - 4 (flagged)
   * - every other layer, the front-end layers among them
     - 0 of 25
     - 0 of 36

No layer below Metal1 changed. Metal5 changed at one place in the partition,
so at four in the top: the rewired net ``u_search.sum_high_q[14]`` got a
Metal5 stretch with two Via4 cuts, which the detailed router took although
the global router had no capacity above Metal4 for the changed nets. The top's
own change left Metal5 and above alone. TopMetal1, TopMetal2 and their vias
are unchanged at both levels. The negative run moves one cell of the partition
by a site and fails on Activ, GatPoly, Cont and pSD.

Timing on the new paths
-----------------------

``make eco-timing`` times the paths through every net that the patch
makes or rewires, one level, mode and corner a session, on this flow's
extraction with sign-off's capacitance scale (the fixed script, on the run's
databases):

.. list-table:: Worst setup and hold through the patched nets, and their largest transition (``make eco-timing``, release 1.3 run)
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, fast
     - Transition, slow
   * - partition, sum registers to record register (core clock)
     - +3.817 ns
     - +0.192 ns
     - 0.267 ns
   * - partition, read word to ``rdata_q[4]`` (ring clock)
     - +35.072 ns
     - +0.452 ns
     - 0.327 ns
   * - top, read word to ``rdata_q[4]`` (ring clock)
     - +33.792 ns
     - +0.414 ns
     - 0.520 ns

The plan expected +0.215 ns of hold on the sum paths; its trial left the sum
registers' own nets out of the list by the fault above, and one of them gives
+0.192 ns. Shift mode gives the same hold and more setup. No hold, transition or
antenna repair was needed: none of the patch's paths is among the worst of
sign-off, whose worst paths are those of release 1.2 (below).

Sign-off and the project's checks
---------------------------------

.. list-table:: Release 1.2 (run on ``c547bd3``) against release 1.3 (run on ``d69e2fe``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Source
   * - sign-off, partition and top
     - PASS, 29 and 30 checks; ``--release`` 30 and 31
     - PASS, 30 and 31 checks (``frozen`` added); ``--release`` 31 and 32
     - ``signoff run``
   * - partition setup, slow: func, shift
     - +0.712, +0.957 ns
     - +0.710, +0.957 ns
     - sign-off ``slack``
   * - partition hold, slow: func, shift
     - +0.321, +0.437 ns
     - +0.319, +0.435 ns
     - same
   * - partition setup, fast: func, shift
     - +2.784, +2.784 ns
     - +2.784, +2.784 ns
     - same
   * - partition hold, fast: func, shift
     - +0.083, +0.147 ns
     - +0.083, +0.147 ns
     - same
   * - top setup, slow: func, shift
     - +0.142, +4.510 ns
     - +0.142, +4.515 ns
     - same
   * - top hold, slow: func, shift
     - +0.285, +0.286 ns
     - +0.286, +0.286 ns
     - same
   * - top setup, fast: func, shift
     - +2.752, +6.664 ns
     - +2.752, +6.666 ns
     - same
   * - top hold, fast: func, shift
     - +0.085, +0.080 ns
     - +0.085, +0.080 ns
     - same
   * - flat timing, func: setup slow, hold fast
     - +0.158, +0.083 ns
     - +0.157, +0.083 ns
     - ``make flat-timing``
   * - flat timing, shift: setup slow, hold fast
     - +4.583, +0.080 ns
     - +4.589, +0.080 ns
     - same
   * - worst data slew, slow, partition and top
     - 0.631 and 0.682 ns
     - 0.631 and 0.682 ns
     - ``make slews``
   * - worst clock slew, slow, partition and top
     - 0.357 and 0.254 ns
     - 0.358 and 0.254 ns
     - same
   * - core clock insertion, slow and fast
     - 3.677 and 1.548 ns
     - 3.678 and 1.548 ns
     - ``make clock-insertion``
   * - core clock skew, slow and fast
     - 0.526 and 0.224 ns
     - 0.526 and 0.224 ns
     - same
   * - register spread at the slow corner, partition (``u_corr0``) and top
     - 0.187 and 0.210 ns
     - 0.189 and 0.209 ns
     - same
   * - partition clock pins at the first cell inside, slow
     - within 12 ps
     - within 12 ps
     - same
   * - spares used, partition and top
     - none
     - 9 in two groups, 2 in one group
     - ``make spares``
   * - spares left, ties aside, partition and top
     - 442 and 741
     - 433 and 739
     - same
   * - cells added, removed, resized or moved by the change
     -
     - 0 at both levels
     - sign-off ``frozen``
   * - nets routed again, partition and top
     -
     - 75 and 18 (36 and 12 moved by the router)
     - ``make eco-nets``
   * - wire length changed, partition and top
     -
     - +1,296.6 and +259.1 um (sign-off: 979,640 to 980,937 and 1,818,428 to 1,818,688 um)
     - same
   * - masks changed, partition and top with its partitions
     -
     - Metal1 to Metal4 and Via1 to Via4; Metal5 at 1 and 4 shapes; none below Metal1, none above Metal5
     - ``make masks``
   * - partition pins (LEF)
     -
     - 147 pins, 812 shapes and the size unchanged
     - ``make corr-lef-pins``
   * - link outputs change after ``core_clk_o``, fast; stable before the next edge, slow
     - 0.698 and 4.962 ns
     - 0.698 and 4.962 ns
     - ``link_window.tsv``
   * - ``trk_ready_i`` hold, fast; setup, slow
     - +0.190 and +2.616 ns
     - +0.190 and +2.616 ns
     - same
   * - ``ring_clk`` mean arrival in ``shift``, slow and fast
     - not written (release 1.1's 3.821 and 1.555 ns in the notes)
     - 3.729 and 1.560 ns
     - ``clock_arrivals.tsv``
   * - total power on the workload, partition and top
     - 23.8 and 122.3 mW
     - 23.7 and 121.5 mW
     - sign-off ``power``
   * - clock power, partition and top
     - 4.65 and 7.13 mW
     - 4.63 and 7.10 mW
     - same
   * - leakage, partition and top
     - 4.32 and 6.51 uW
     - 4.32 and 6.51 uW
     - same
   * - synthesized cells in all levels, buffers and ties aside
     - 73,207
     - 73,260 (release 1.3's RTL, resynthesized for ``equiv``; the layout's cells are the base's)
     - sign-off ``all_levels_cells``
   * - static drop, VSS, partition and top
     - 0.037% and 0.323%
     - 0.037% and 0.321%
     - ``make drop-split``
   * - hand-off port rows: compared, failing, not representable
     - 2,310, 0, 501
     - 2,706, 0, 897 (per clock)
     - ``make handoff``
   * - ``make handoff-negative``
     - one planted fault passed (the removed arc)
     - every planted fault fails
     - same

Sign-off's worst paths at both levels are release 1.2's: at the partition an
SRAM read (``u_bank1.u_ram/A_DOUT[2]``), at the top the scan path from
``u_corr3/scan_out_o[3]``. The partition's worst setup fell by 2 ps and its
clock pins' earliest flop moved 2 ps, by the detailed router's rework of the
clock nets' pin access.

Spare cells
-----------

The change uses 9 of the partition's spares (``spare_13_nor2_0``, ``_1``,
``spare_13_nand2_0``, ``_1``, ``spare_13_inv_0``, ``_1``, ``spare_10_nand2_0``,
``spare_10_nor2_0``, ``_1``) and 2 of the top's (``spare_13_inv_0``,
``spare_13_aoi21_0``). ``make spares`` checks that each used spare's pins are on
the patch's nets and every other spare is still as placed, tied and open; its
negative runs remove a spare, float a spare's input and take a used spare's
input off the patch's net, and fail each. The top still misses the reach at
``wire14064``, 198.5 um from a group, a cell of the base that the change does
not touch (section Release 1.3 change in metal only of ``doc/plan.rst``). The
fix named in release 1.2, a group on every free stretch of rows wide enough
for one, needs a new base and is left for it. The hand-off's spare lists now
mark each spare free or used.

Not done or not met
-------------------

- ``make spares`` fails at the top on ``wire14064`` (above), a miss of the base.
- Metal5 changed at one stretch of one rewired net in the partition (four in
  the top with its copies), against the aim of leaving it alone. The global
  router had no capacity there; the detailed router took it all the same.
  Holding other wires fixed would need the changed nets routed in a session
  of their own with every other net's wiring made special, which was not
  built.
- The detailed router also moved 11 signal nets and 25 clock nets of the
  partition, and 12 clock nets of the top, by a few segments
  each, far from the change as well: it reworks the pin access of the nets
  with a non-default rule on every run. A trial that cleared the rules before
  routing moved more clock nets; one that cleared the untouched nets' guides
  did not converge (79 violations left) and was stopped.
- Sign-off's mutant draw landed on one changed line (the sum field's limit,
  killed by ``test=reset_sample`` on the ``extremes`` case) and on no ``ID``
  line; planted faults by hand on each changed line failed the bench
  (``runs/bench_revision_code.rst``).
- The release run predates three fixes of the project's scripts (``966dd59``,
  ``c9f835d``, ``ad5836a``); the last changes base stages, and its build from a
  copy of the run's folder gave release 1.2's layouts again, but no run from
  an empty folder was made on it.
- The hand-off's not-representable rows rose to 897 with the comparison per
  clock (the func rows of the tracking link, whose clock starts inside the
  block).

