Release 1.1
===========

Release 1.0 met the core clock skew limit of 0.8 ns with 16 ps to spare, and
its tracking link was timed only against the core clock at its registers, not
against ``core_clk_o``, the clock that leaves with it. Release 1.1 takes the
skew apart, fixes each part where it arises, and adds bounds against
``core_clk_o``. The RTL is unchanged.

Release run
-----------

``make signoff`` on a clean clone of ``7eba501``, with an empty build folder,
at 8 threads, signed off the partition. The top failed sign-off's routing,
parasitics and LVS checks on four open nets of the partition clock branch
(``clknet_1_0_4``, ``1_0_5``, ``1_1_4`` and ``1_1_5_core_clk_partitions_x``),
its timing passing. The first closing stage had tried other sizes on the two
branch end buffers and kept the first, and the trial swaps had cut the wires
of both nets of each buffer, which were not routed again because the master
had not changed. Commit ``87a49de`` routes every tried cell again. The clone
was brought to ``87a49de`` and ``make signoff`` run again on the same build
folder. Content stamps redid the balancing stage, whose database came out
identical, and the top from its ECO rounds on, then every sign-off run and
check. Sign-off passed at the partition, and at the top failed only
its record check, which compares the figures recorded for release 1.0 (2,566
excepted endpoints against 2,564, the two new bounds against ``core_clk_o``).
``signoff run --record`` then wrote both levels' figures to
``runs/signoff.csv``, and ``signoff run --release`` passed at both levels (30
checks at the partition, 31 at the top, the lock included). The second
``make signoff`` took 94 minutes and ended ``18 passed, 2 failed``: the top's
sign-off (the record check above) and ``boundary``. The comparison itself
passed, but its negative run no longer failed: it made ``rec_valid_o`` later
in the fast view, and the record's worst hold path now ends on
``rec_ready_i`` instead. Commit ``f3fd67c`` doctors every record pin of the
view (0.2 ns better for hold), and ``make boundary-compare-negative`` on the
release layouts then refused it (views 0.141 ns faster than flat on the
record interface). ``make handoff`` ran on the clean clone at ``87a49de``
(7 minutes, manifest of 65 files naming that commit) and failed its port
timing read-back on 65 of 2,310 compared rows, all in the top's shift-mode
Liberty at the fast corner::

    ports acq_engine shift fast: 203 compared, 138 passed, 65 failed, 0 not representable, 11 untimed on the netlist, worst view minus netlist +0.079 ns
    FAIL acq_engine shift fast trk_valid_o hold: netlist 0.198, view 0.277 (view faster), u_records.trk_valid_o$_DFFE_PN0P_/Q to trk_valid_o

Every failing row is the hold of a tracking link output against
``core_clk_o``, which in ``shift`` is generated from ``ring_clk``; the bounds
are new in this release, and release 1.0's hand-off had no such row. The
slow and typical models agree within 16 ps and the partition's within 23 ps.
The cause was not found in this release.
Two earlier starts, on ``97d41b9`` and ``50d04bc``, were stopped during the
top's layout when CI's early run refused their constraints (section Tracking
link against ``core_clk_o``).

Skew in release 1.0
-------------------

``make clock-insertion`` on the release 1.0 run (``f976d92``) reads the core
clock at every flop and SRAM clock pin of both levels, flat, with sign-off's
slow parasitics. An own session on the same databases followed each pin's
clock path back to the source (the tree below each clock gate, the depth and
the cell that drives each pin). The skew of 0.784 ns is the top's latest
butterfly register against ``u_corr1``'s earliest bank SRAM.

.. list-table::
   :header-rows: 1

   * - Part
     - Figure (slow)
     - Cause
   * - Register spread inside a partition
     - 0.486 ns (``u_corr1`` 3.250 to 3.736 ns)
     - The 59 record registers behind the record clock gate came 0.29 ns
       behind the free tree, whose 1,210 registers spread 0.12 ns. The gate
       was hung on a tap low in the tree, since only such taps lay within
       the 150 um search radius. Nine registers that the tree builder hung
       one level above the leaves came 0.17 ns early.
   * - SRAMs ahead of the partition's registers
     - 0.29 ns ahead of the register mean (``u_corr1`` SRAMs 3.122 to
       3.256 ns)
     - Set on purpose (``sram_clock_early``, 0.3 ns) for the SRAM read path
       and for the inputs' hold requirement of up to 0.85 ns at the slow
       corner.
   * - Partition registers against the top's
     - partition means 3.456 to 3.521 ns, top mean 3.615 ns
     - The top balanced the partition's latest register, which the view
       gives as ``max_clock_tree_path``, against the top's mean. The late
       record registers made that latest register 0.28 ns later than the
       partition's mean.
   * - Spread between the four partition pins
     - 65 ps (``u_corr1`` 2.057 ns, ``u_corr3`` 2.123 ns at each
       partition's root buffer)
     - Each end buffer of the partition branch drove two pins about 900 um
       apart from beside the nearer one. The trim in the ECO stage measured
       the pins on wires that had no extracted parasitics yet and added
       nothing.
   * - Top's earliest flop
     - 3.505 ns, ``u_pcode.x2b_q[2]``
     - A leaf (``clkbuf_leaf_72``) on one of the shortest branches of the
       register tree.
   * - Top's latest flop
     - 3.906 ns, ``u_fft.u_butterfly.wr_data0_o[17]``
     - A ``sg13g2_buf_4`` of the balancing stage in series with the flop
       (``clock_slew_buffer_35``). That stage gave each of 58 registers on
       a clock net over 300 um long a buffer of its own, a stage later than
       its neighbours (3.709 to 3.906 ns). The other 1,545 flops spread
       3.506 to 3.742 ns.
   * - Top's SRAMs
     - 3.540 to 3.734 ns
     - Taps chosen 0.3 ns ahead of each SRAM's read registers, within the
       leaves' reach.

The skew was thus set by three spreads, the partition's registers, the top's
registers and the four partition pins, stacked on the SRAMs' intended lead and
on an offset between the two levels' registers.

Partition clock tree
--------------------

Each clock gate now tries the taps within 400 um whose arrival, with the
gate's subtree measured once below it, predicts its registers best, and keeps
the tap at which its registers come closest to the free tree's mean. The
record and twiddle gates went from a tap on the fourth level to one on the
second. Registers that lead the free tree by more than 0.08 ns get a buffer at
leaf level (seven nets, ten registers). The SRAMs keep their lead of 0.3 ns.
A trial at 0.2 ns, to the same placed partition, needed 308 hold buffers
against 239 and lost 0.19 ns of setup on the SRAM read paths at the clock
tree stage (+0.615 against +0.801 ns), so the inputs' hold and the read paths
still need the full lead.

.. list-table:: Partition alone, sign-off's parasitics (``scripts/partition_clock.tcl`` on each release run's database)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - register clock arrivals, slow
     - 1.538 to 2.025 ns, spread 0.486 ns
     - 1.684 to 1.830 ns, spread 0.146 ns
   * - SRAM clock pins, slow, ahead of the register mean
     - 1.411 to 1.544 ns, 0.29 ns
     - 1.422 to 1.552 ns, 0.29 ns
   * - worst SRAM input hold slack, slow
     - +0.198 ns (``u_bank0.u_ram/B_DIN[0]``)
     - +0.243 ns (same pin)
   * - worst SRAM input hold slack, fast
     - +0.055 ns (``u_twiddle.u_ram/A_ADDR[4]``)
     - +0.052 ns (same pin)
   * - hold buffers
     - 329
     - 254
   * - worst setup and hold (sign-off)
     - +0.746 and +0.055 ns
     - +0.473 and +0.052 ns

The partition's worst setup path fell from +0.746 to +0.473 ns. It is not a
clock path: a carry chain in ``u_ingest`` ends in a ``sg13g2_xnor2_1`` and a
``sg13g2_nand2_1`` that drive 86 and 74 fF with slews of 1.1 and 0.8 ns,
which the placement of this run left and repair did not size up.

Top clock tree
--------------

The 58 registers on long clock nets now move to 11 new leaf buffers beside
them, each driven from the net above the long leaf, and are no longer the
latest pins. The top's remaining spread came from the last branch level,
whose far leaves arrive about 0.12 ns after its near ones once routed. The
ECO stage after routing now gives each leaf that leads the top's register mean
by more than 0.06 ns a delay buffer ahead of its own buffer.

The partition pins came within 3 ps of each other at the balancing stage's
estimate and 81 ps apart after routing, the two halves of the branch
differing. The delay buffers that the ECO stage put ahead of the early pins,
read there at 0.10 ns, came out at up to 0.17 ns, and the pins ended 106 ps
apart on this change's first top run. The first closing stage now sizes the
two end buffers of the branch and the pins' delay buffers on sign-off's slow
extraction, since a resize keeps the extracted wires. On that run's database
this brought the pins from 0.107 to 0.030 ns. In the release run the ECO
stage's own trim had left them within 29 ps, so the sizing kept every first
size, and flat timing reads them within 35 ps at the first cell inside each
partition.

The top keeps its two trees, as described in ``doc/plan.rst``, section Clock
trees.

Tracking link against ``core_clk_o``
------------------------------------

The constraints now bound ``trk_valid_o``, ``trk_data_o`` and ``trk_ready_i``
against ``core_clk_o`` as well, in both modes, with ``-add_delay`` beside the
bounds at the registers' mean arrival: 4.0 ns of setup and, at the outputs,
0.5 ns of hold, the receiver's requirement that ``doc/interface.rst`` states
with its reason. On release 1.0's databases these bounds failed output hold
by 0.452 ns at the fast corner (a window of 0.098 ns), because the forwarded
clock's port buffer hung on the link registers' own leaf. Its port buffer is
now fed, through a ``sg13g2_buf_8`` at the tap, from the tree net that leads
the link registers by 1.6 ns at the slow estimate, and a delay cell behind
``trk_ready_i``'s port buffer gives back the hold that the earlier edge takes
from that input. The bounds are read only in sessions with one corner, as
sign-off and the closing stages read them, because a session with both
corners gives the forwarded clock one corner's latency at the other. Once
bounds count from ``core_clk_o``, sign-off's constraint check wants a clock
entry that gives its uncertainty. It refused the forwarded clock both with the
requirements' uncertainty and without any (CI's early runs on ``97d41b9`` and
``50d04bc``), so
``signoff/acq_engine.toml`` lists ``core_clk_o`` for each mode with the
requirements' 0.25 and 0.05 ns, and the SDC gives it the same.

.. list-table:: Tracking link against ``core_clk_o``, func, release 1.1 run (an own sta session a corner on sign-off's netlists and parasitics, with the 5% derates)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``core_clk_o`` edge after the macro's clock pin
     - 1.929 to 2.133 ns
     - 0.806 to 0.892 ns
   * - link register clock pins
     - 3.439 to 3.463 ns
     - 1.417 to 1.425 ns
   * - outputs change after the ``core_clk_o`` edge (at least 0.5 ns)
     - 1.598 to 2.527 ns
     - 0.616 to 1.149 ns
   * - outputs stable before the next edge (at least 4.0 ns)
     - 5.618 ns
     - 6.996 ns
   * - ``trk_ready_i`` setup and hold slack against ``core_clk_o``
     - +2.524 and +0.644 ns
     - +3.317 and +0.271 ns

On release 1.0's layout the same bounds read a window of 0.098 ns at the fast
corner. The outputs' hold slack at the fast corner is the thinnest figure of
the link: the tap is one of the tree's discrete levels, and a lead of 1.5 or
1.7 ns traded output hold against ``trk_ready_i`` hold. At the slow corner
the input's hold before the ECO rounds was -0.44 ns, and the fast corner's
hold repair in the rounds cleared it; no stage repairs hold at the slow
corner.

ECO rounds
----------

The rounds after detailed routing (``5_3_eco_func``, ``5_4_eco_shift``) now
run the closing stages' session twice each, at the slow corner (slew,
capacitance, setup) and then at the fast corner (hold), with sign-off's
capacitance scale and the parasitics read before the constraints, and route
again only the nets of the cells they add or resize. ``make stage-cells``
counts the cells that each stage adds, removes and resizes.

.. list-table:: Cells that the top's stages after detailed routing add (release 1.0 from its databases, release 1.1 from ``make stage-cells``)
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - ``5_3_eco_func``
     - 54 (16 diodes)
     - 41 (2 diodes), 7 resized
   * - ``5_4_eco_shift``
     - 18 (8 diodes)
     - 14 (3 diodes)
   * - ``5_5_eco_slew``
     - 21
     - 57 (39 leaf trim buffers)
   * - ``5_6_close_func_slow``
     - 1 resized
     - 0 (two end buffers routed again)
   * - ``5_7_close_func_fast``
     - 0
     - 0
   * - ``5_8_close_shift_slow``
     - 0
     - 0
   * - ``5_9_close_shift_fast``
     - 3 hold buffers
     - 0

The closing stages now add nothing. The partition has no stage after
detailed routing, and its clock tree stage adds 798 cells (60 resized).
``build/stage_cells.txt`` holds every stage of both levels.

Release 1.0 against 1.1
-----------------------

.. list-table:: Both release runs, from ``make clock-insertion``, sign-off and ``scripts/partition_clock.tcl``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - core clock insertion, slow and fast
     - 3.906 and 1.607 ns
     - 3.604 and 1.492 ns
   * - core clock skew, slow and fast
     - 0.784 and 0.315 ns
     - 0.443 and 0.185 ns
   * - register spread inside a partition, slow
     - 0.486 ns
     - 0.146 ns
   * - top's flops, slow
     - 3.505 to 3.906 ns, 0.401 ns
     - 3.299 to 3.567 ns, 0.268 ns
   * - spread between the partition pins, slow
     - 0.066 ns
     - 0.035 ns
   * - hold buffers, partition and top
     - 329 and 705
     - 254 and 649
   * - clock power, partition and top
     - 4.70 and 7.26 mW
     - 4.76 and 7.31 mW
   * - total power on the workload, partition and top
     - 23.8 and 122.6 mW
     - 23.9 and 122.8 mW
   * - worst setup and hold, partition
     - +0.746 and +0.055 ns
     - +0.473 and +0.052 ns
   * - worst setup and hold, top
     - +0.102 and +0.052 ns
     - +0.127 and +0.056 ns
   * - tracking link outputs after ``core_clk_o``, fast
     - 0.098 ns (hold -0.452 ns against 0.5 ns with 0.05 ns uncertainty)
     - 0.616 ns

Not done or not checked
-----------------------

- The top's own flops spread over 0.268 ns, against the aim of 0.25 ns. The
  earliest (``u_fft_twiddle.rd_data_o[1]``, 3.299 ns) share a leaf with an
  SRAM's clock pin, which the trim of early leaves leaves alone, and the
  latest (``u_records`` and ``u_bcast.g_branch[2]``, 3.567 ns) are on the far
  leaves of the last branch level. The first run of this change, without the
  tracking link's new tap, read 0.242 ns.
- The partition pins arrive within 35 ps at the first cell inside each
  partition, against the aim of 30 ps. The sizing reads 29 ps at the pins.
- The top was not rebuilt from an empty folder after the fix of its open
  clock nets (section Release run). Every stage before the ECO rounds came
  from the empty-folder run, and the balancing stage, redone, gave an
  identical database.
- No stage repairs hold at the slow corner. The tracking link's input hold
  there was -0.44 ns before the ECO rounds and is met through the fast
  corner's repair.
- The SRAM lead of 0.3 ns was kept at both levels; the trial at 0.2 ns was
  run on the partition only.
- ``make handoff`` fails on the 65 rows above; the top's shift-mode fast
  Liberty reads the link outputs' hold 79 ps better than the netlist. Rows
  that no Liberty check can state stay listed as not representable (501), as
  in release 1.0.
