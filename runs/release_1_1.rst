Release 1.1
===========

Release 1.0 met the core clock skew limit of 0.8 ns with 16 ps to spare, and
its tracking link was timed only against the core clock at its registers, not
against ``core_clk_o``, the clock that leaves with it. Release 1.1 takes the
skew apart, fixes each part where it arises, and adds bounds against
``core_clk_o``. The RTL is unchanged.

Release run
-----------

Release 1.1 is built by ``make signoff`` on a clean clone of ``42bf1ad``
with an empty build folder, at 8 threads: 88 minutes, ``20 passed, 0
failed``, SIGNOFF PASS at both levels (29 checks at the partition and 30 at
the top, where the clone has no lock to compare). ``make handoff`` then ran
on the same build folder with the clone brought to ``009dcf1``, whose changes
after ``42bf1ad`` touch only the hand-off scripts, so that no stage was redone:
it passed in 6 minutes, with a manifest of 66 files naming ``009dcf1`` and
none of the 2,310 compared port rows faster on the views than on the netlist
by more than 30 ps (501 not representable, as before), and ``make
handoff-negative`` failed each doctored input as it should. From the project
root on the same databases, ``signoff run --record`` wrote both levels'
figures to ``runs/signoff.csv``, and ``signoff run --release`` passed at both
levels (30 checks at the partition and 31 at the top, the lock included).

Three earlier runs led to it.

- The first release 1.1 run: ``make signoff`` on a clean clone of
  ``7eba501`` with an empty build folder signed off the partition, and the
  top failed sign-off's routing, parasitics and LVS checks on four open nets
  of the partition clock branch. The first closing stage had tried other
  sizes on the two branch end buffers and kept the first, and the trial swaps
  had cut the wires of both nets of each buffer, which were not routed again
  because the master had not changed. Commit ``87a49de`` routes every tried
  cell again, and ``make signoff`` on the same folder redid the top from its
  ECO rounds on and passed, but for the record check against release 1.0's
  figures (2,566 excepted endpoints against 2,564, the two new bounds
  against ``core_clk_o``). The boundary comparison's negative run no longer
  failed, since its doctored ``rec_valid_o`` was no longer the record's worst
  hold path; commit ``f3fd67c`` doctors every record pin. ``make handoff``
  failed its port read-back on 65 of 2,310 rows (section Hand-off).
- A repeat on a replaced machine: ``make signoff`` on a clean clone of
  ``4fc31b1`` with an empty build folder, 83 minutes, ``20 passed, 0
  failed``. Every figure of this record that it reports equals the first
  run's (the top from its ECO rounds on), so the top's flow is repeatable
  from an empty folder after the fix of ``87a49de``. ``make handoff`` on it
  failed the same 65 rows, and its databases served to find their cause and
  to try the trim of the SRAM leaves from the ECO rounds on (sections
  Hand-off and Top clock tree).
- That trial, at 6 threads from the repeat's ``5_4_eco_shift`` database,
  read the top's flops at 3.349 to 3.567 ns, the figures of the release run.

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
this brought the pins from 0.107 to 0.030 ns. In the release runs the ECO
stage's own trim had left them within 29 ps, so the sizing kept every first
size.

On the first release 1.1 run the top's flops still spread over 0.268 ns,
against the aim of 0.25 ns. The earliest were two read registers of the
twiddle SRAM (``u_fft_twiddle.rd_data_o[1]`` and
``u_settings.twiddle_data_o[8]``, 3.299 ns), which share
``clknet_leaf_209`` with the SRAM's clock pin; the trim skipped every leaf
with an SRAM, so that the SRAM would keep its lead. Commit ``42bf1ad`` gives
such a leaf its delay buffer ahead of the leaf's other sinks (the two
registers and a clock load cell) and leaves the SRAM on the leaf buffer, which
stays the common point of the SRAM and its read registers. The next earliest
flops are the P-code seed registers on ``clknet_leaf_24`` and ``25`` (3.349
to 3.355 ns), which the trim does not reach, since at the stage's own
extraction they lead the mean by less than 0.06 ns. The latest stay the far
leaves of the last branch level (``u_records`` and ``u_bcast.g_branch[2]``,
3.567 ns). The top's flops now spread over 0.218 ns at the slow corner, with
setup and hold at sign-off unchanged (+0.127 and +0.056 ns).

.. list-table:: Top's flops at the slow corner, ``make clock-insertion``
   :header-rows: 1

   * - Run
     - Earliest
     - Latest
     - Spread
   * - first release 1.1 run, and its repeat on ``4fc31b1``
     - 3.299 ns, ``u_fft_twiddle.rd_data_o[1]``
     - 3.567 ns
     - 0.268 ns
   * - release 1.1 run, ``42bf1ad``
     - 3.349 ns, ``u_ref_port.en0_o``
     - 3.567 ns
     - 0.218 ns

The four partition pins arrive within 29 ps of each other at the pins, as the
first closing stage reads them on sign-off's slow extraction before and after
sizing (``5_6_close_func_slow`` log), and within 35 ps at the first cell
inside each partition in flat timing (``make clock-insertion``), where the
partition's own wire to that cell adds up to 6 ps.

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

.. list-table:: Cells that the top's stages after detailed routing add (release 1.0 from its databases, release 1.1 from ``make stage-cells`` on the release run)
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
     - 61 (3 diodes, 40 leaf trim buffers); 57 on the first run
   * - ``5_6_close_func_slow``
     - 1 resized
     - 1 diode (two end buffers routed again); 0 on the first run
   * - ``5_7_close_func_fast``
     - 0
     - 0
   * - ``5_8_close_shift_slow``
     - 0
     - 0
   * - ``5_9_close_shift_fast``
     - 3 hold buffers
     - 0

The closing stages now add one antenna diode, which the router placed when
the first of them routed the branch's end buffers again. The partition has no stage after
detailed routing, and its clock tree stage adds 798 cells (60 resized).
``build/stage_cells.txt`` holds every stage of both levels.

Release 1.0 against 1.1
-----------------------

.. list-table:: Both release runs, from ``make clock-insertion``, sign-off, ``scripts/partition_clock.tcl`` and, for the link, ``make handoff`` (``link_window.tsv``)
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
     - 3.349 to 3.567 ns, 0.218 ns
   * - spread between the partition pins, slow, at the first cell inside
     - 0.066 ns
     - 0.035 ns (0.029 ns at the pins, first closing stage)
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

Hand-off
--------

``make handoff`` on the first run failed its port read-back on 65 of 2,310
compared rows, all in the top's shift-mode Liberty at the fast corner::

    ports acq_engine shift fast: 203 compared, 138 passed, 65 failed, 0 not representable, 11 untimed on the netlist, worst view minus netlist +0.079 ns
    FAIL acq_engine shift fast trk_valid_o hold: netlist 0.198, view 0.277 (view faster), u_records.trk_valid_o$_DFFE_PN0P_/Q to trk_valid_o

Every failing row was the hold of a tracking link output. On the netlist its
worst hold path is the new bound against ``core_clk_o``, which in ``shift``
is generated from ``ring_clk_i``; in the wrapper of the views it was the bound
against ``ring_clk``, because ``core_clk_o`` reached the wrapper's port with
no latency at all. ``write_timing_model`` had given the port ``core_clk_o``
two arcs related to the port itself (``rising_edge`` and ``falling_edge``,
whose delays are the forwarded clock's latency) and no arc from
``ring_clk_i``, so the generated clock in the wrapper had no path from its
source. At the slow and typical corners the link's worst hold on the netlist
is the bound against ``ring_clk``, which is why only the fast rows failed.

The model session now measures the forwarded clock's delay and output slew
from ``ring_clk_i`` at each load of the model's table, without the derates as
for the model's other arcs, and ``handoff.py forward-clock`` replaces the self
arcs by one combinational arc from ``ring_clk_i`` (commit ``1063f25``). In
``func`` the clock starts inside the level at the front-end macro, so the
self arcs are removed and no arc is written; those rows stay not
representable. A generated clock's latency at its own pin did not follow a
new load until the delays were invalidated, which the session now does at
each load. On the repeat's layouts all 2,310 compared rows then passed, the
link's rows 0.084 ns more pessimistic on the view than on the netlist, since
the wrapper cannot remove the pessimism of the tree that the data and the
forwarded clock share. ``make handoff-negative`` now also fails the fast
shift model with the arc removed (65 rows).

``make handoff`` also writes ``link_window.tsv``, the window that a receiver
sees at ``core_clk_o``, from a session a mode and corner on the top's
netlist, sign-off SPEF and constraints (commit ``365ddf5``), with the sample
capture margins against the front-end macro's stated delays (``009dcf1``).
These figures had come from a session outside the project before. On the
release run:

.. list-table:: Tracking link at ``core_clk_o``, release run (``link_window.tsv``); times in ns
   :header-rows: 1

   * - Mode, corner
     - Outputs change after the edge (at least 0.5)
     - Outputs stable before the next edge (at least 4.0)
     - ``trk_ready_i`` setup and hold slack
     - ``core_clk_o`` edge, early and late
     - Sample capture setup and hold slack
   * - func, slow
     - 1.598
     - 5.618
     - +2.524, +0.644
     - 1.929, 2.133
     - +22.152, +1.618
   * - func, fast
     - 0.616
     - 6.996
     - +3.317, +0.271
     - 0.806, 0.892
     - +23.164, +0.813
   * - shift, slow
     - 1.598
     - 37.473
     - +34.379, +0.644
     - 2.497, 2.761
     - not timed (clocks held)
   * - shift, fast
     - 0.616
     - 38.851
     - +35.172, +0.271
     - 1.017, 1.125
     - not timed (clocks held)

Each figure equals the one that the session outside the project had read on
the first run, and the typical corner lies between the two.

Not done or not checked
-----------------------

- The partition pins arrive within 29 ps of each other at the pins and
  within 35 ps at the first cell inside each partition; the aim of 30 ps is
  met at the pins only.
- No stage repairs hold at the slow corner. The tracking link's input hold
  there was -0.44 ns before the ECO rounds and is met through the fast
  corner's repair.
- The SRAM lead of 0.3 ns was kept at both levels; the trial at 0.2 ns was
  run on the partition only.
- The hand-off's timing models cannot remove the pessimism of the clock tree
  that a link output and ``core_clk_o`` share, so they read the link's hold
  against ``core_clk_o`` up to 0.084 ns worse than the netlist. Rows that no
  Liberty check can state stay listed as not representable (501), as in
  release 1.0; in ``func`` the models carry no clock path to ``core_clk_o``.
- The partition's worst setup path (+0.473 ns, the ``u_ingest`` carry chain's
  weak drivers) was left as it is, since no check is near it.
