Release 1.4
===========

Release 1.4 mends three faults of the reset logic and makes the clock
transition check able to fail. The RTL changes cannot be made in metal only,
so both levels are laid out again from synthesis. The sum field and the
revision code are release 1.3's (code 1).

The faults
----------

A slot that began just after a sample reset ended was captured one averaged
sample late. The sample link counted as up about four core cycles after the
release, two synchronizer stages behind the crossing's reset, while the first
averaged sample of the new pairing reached the core 12 to 15 core cycles
after it. A slot that began in between counted its capture from that first
sample, one averaged sample after the place of every later slot, so every
lag of the dwell was half a chip off. ``sample_capture`` now raises the link
with the first averaged sample after the release, and a slot that begins
earlier is skipped (interface specification, Resets and Operation).
``test=sample_release`` releases a sample reset of the minimum length in each
core cycle from 25 to 5 before a slot, one slot each, and checks each slot's
records against the model at the place of the later slots of its phase. On
the RTL of release 1.3 it fails: releases 5 to 9 cycles before a slot give a
capture one averaged sample late, and releases 5 to 12 before give a capture
where the slot must be skipped. On release 1.4 the slots released 5 to 12
cycles ahead are skipped and those released 13 to 25 ahead are captured in
place.

The ring nodes decided send and drop from the crossing's reset and its busy
flag, which a core reset or a loss of lock cleared asynchronously, so the
enables of the seeds, offsets, ``TWIDDLE_ADDR`` and ``DROPPED`` could change
inside a ring edge's setup and hold window. Each end of a crossing now takes
the other domain's reset through a two-stage synchronizer of its own clock
(``link_reset_sync``), at the top and in the partition. The core end
registers its valid pulse, as the ring end registers its done pulse, so that a
toggle that the other domain's reset leaves behind is cleared one edge before
it could act. The held word and the core's verdict have no reset: a first
trial with the word cleared by a ring reset wrote zero to twiddle entry 0
(``test=reset_ring``), and one with the verdict cleared by a core reset
counted a write that the core had accepted as dropped, with its ring copy
changed (``test=reset_writes``).

The twiddle RAMs' enable, write enable and address followed registers that
the core reset cleared asynchronously, at both levels. The twiddle write
registers and the transform engine's read enable now have no reset, and a
twiddle write is decided on one edge and loaded on the next.

A zero-delay simulation cannot show a mixed value, so the RTL carries a
simulation-only check (``edge_check``, inside an assertion) on each ring
node's send and drop and on each twiddle RAM's enable, write enable and
address, which fails when they change outside the time step of a rising clock
edge (or, for the nodes, while the ring reset is asserted).
``test=reset_writes`` asserts ``core_rst_ni`` in mid ring cycle one to eight
ring cycles after each node took a core write, in mid core cycle in each of
the seven core cycles after each node sent a twiddle write, drops the lock by
a change of ``pll_cfg`` behind writes to every node, and drops it in mid core
cycle by ring resets around each twiddle write. It checks that every write is
taken, or dropped and counted, that the ring copies survive, and that an
acquisition after the reloads matches the model. With release 1.3's node and
crossing logic and the edge checks added, the checks fire at all five nodes
and at all five twiddle RAMs, in the core reset pass and in the ring reset
pass. The bench cannot drop the lock in mid ring cycle (the model drops it
when ``pll_en`` or ``pll_cfg`` changes, which a ring write does on a ring
edge), so the lock pass of the nodes checks outcomes only.

The clock transition check read the slow corner and ``func`` only, and only
pins that carry a clock in ``func``, printed the pins over the limit and
passed whatever it found, and ``make signoff`` did not run it. ``make slews``
now traces every clock tree of both levels from its sources through buffers,
inverters, gates and muxes to the register, SRAM and partition clock pins,
reads both modes at the three corners, one session each on sign-off's
extraction of that corner, and fails on any pin over the constraints' 0.4 ns.
Pins that case analysis holds in a mode (the test clock muxes' macro inputs in
``shift``) are read in the other. The front-end macro's ``core_clk`` and
``sample_clk`` are listed as ideal edges, since its view gives them no
transition. ``make slews-negative`` forces 0.45 ns onto a clock mux's output
and 0.41 ns onto a clock gate's output, swaps a partition tree buffer for
``sg13g2_buf_1`` and reads the top with the partition's parasitics, and each
fails.

Release run
-----------

A first run of ``c3c419f`` was stopped once the partition had signed off
with the bench failing: ``test=reset_busy`` expected ``BUSY`` clear 5 ns after
a core reset, which the mend makes two to three ring cycles, and the
specification now says so; the test samples it three ring cycles later. The
new tests then found the cleared verdict (above), a change of the RTL, so the
layout started again.

``make signoff`` on a clean clone of ``167bc63`` with an empty build folder,
at 8 threads, built the partition in 30 minutes and signed it off with every
check but ``record`` passing (28 checks), the figures of a new layout lying
outside release 1.3's record (wire length 959,930 against 980,940 um,
timed endpoints 7,233 against 7,381, excepted endpoints 1,336 against
1,488: the twiddle registers lost their reset pins). Its top failed sign-off
on the die limit:

::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.3799e+06 (at most 6.3783e+06)

The top's floorplan sized its core from the synthesized netlist at the target
utilization, and the reset mends add a few registers to the top's own area,
so the core rounded up by two sites to 3,558.72 um and the die to 3,568.32 x
1,787.94 um, 6,379,942 um2. Release 1.3's die was 75 um2 under the limit.
The plan fixes the outline at RTL freeze, so ``7b52fe7`` keeps the core width
of freeze, 3,557.76 um, and prints the width that the netlist alone would
take (3,558.72 um). The run was stopped during its layout checks, which would
have read the top being rebuilt.

The top was then rebuilt in the same folder from its floorplan, with the clone
at ``7b52fe7``, whose partition inputs equal ``167bc63``'s, so make redid no
partition stage. Its sign-off passed every check but two items of
``clocks``:

::

    FAIL  clocks       11 of 13 items passed, 131 s
            fail slew/func/typ_1p20V_25C: 154.59 ps (at most 150), u_pcode.x2b_q[6]$_DFFE_PN0P_/CLK; 1 of 1954 pins over
            fail slew/shift/typ_1p20V_25C: 154.59 ps (at most 150), u_pcode.x2b_q[6]$_DFFE_PN0P_/CLK; 1 of 1954 pins over

The flop sits on the net of a trimmed leaf driver, a ``sg13g2_buf_4`` that
feeds five leaf buffers (0.154 to 0.158 ns at their inputs) and the flop. The
tree is built and repaired against the constraints' 0.4 ns at the slow
corner, which the net meets; sign-off also holds register clock pins to
150 ps at the typical corner, which no stage looked at, and the first top of
this run and release 1.3's met it by chance. ``60adddb`` adds the stage
``5_10_clock_pins`` between the last closing round and ``6_final``: it times
the typical corner on the flow's extraction and gives each net that brings a
register clock pin over 140 ps the next stronger buffer as its driver,
legalized alone and with its nets routed again. On this layout it found the
flop at 0.155 ns and moved its driver to ``sg13g2_buf_8``, and found
``u_fft_bank1.u_ram/A_CLK`` at 0.147 ns behind a ``sg13g2_buf_16``, which it
left. The top's ``5_10_clock_pins``, ``6_final`` and stream were made again
in the same folder with the clone at ``60adddb``, and the top's sign-off, with
``--record``, and every check of ``make signoff`` that reads the top ran
there: SIGNOFF PASS, 29 checks, with the figures
written to ``runs/signoff.csv``, and the script that ran the checks ended
``19 passed, 0 failed`` (the twelve layout checks, the sign-off run, and
``make flat-timing``, ``boundary-compare``, ``clock-insertion``,
``drop-split``, ``slews`` and ``vdda-density``, each with its negative run).
The top's rebuild took 79 minutes at 8 threads beside the partition's
release run and CI, and its last stages 3 minutes.

The partition's sign-off ran again with ``--record`` on ``167bc63``'s
layout (SIGNOFF PASS, 28 checks). ``make handoff`` then passed on the same
folder with the clone at ``60adddb`` (manifest of 69 files, 3,792 port rows,
2,700 compared with none failing, 900 not representable); the manifest names
the commit as dirty, since ``--record`` had written ``runs/signoff.csv`` in
the clone. Its negative run failed its own grep on the dropped inverter (the
new partition has one ``sg13g2_inv_8``, not three, and the check reported 0
references against 1 instance), so ``848bebe`` takes any counts that differ;
run again, every planted fault fails. ``signoff run --release`` from the
project root passed at both levels (30 checks at the partition, 31 at the
top, the lock included).

Sign-off and the project's checks
---------------------------------

.. list-table:: Release 1.3 (run on ``d69e2fe``) against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Source
   * - sign-off, partition and top
     - PASS, 30 and 31 checks (``frozen`` included); ``--release`` 31 and 32
     - PASS, 28 and 29 checks; ``--release`` 30 and 31
     - ``signoff run``
   * - partition setup, slow: func, shift
     - +0.710, +0.957 ns
     - +0.785, +1.053 ns
     - sign-off ``slack``
   * - partition hold, fast: func, shift
     - +0.083, +0.147 ns
     - +0.070, +0.125 ns
     - same
   * - top setup, slow: func, shift
     - +0.142, +4.515 ns
     - +0.139, +4.384 ns
     - same
   * - top hold, fast: func, shift
     - +0.085, +0.080 ns
     - +0.065, +0.083 ns
     - same
   * - worst clock tree pin, slow, partition and top (``func``; ``shift`` alike in 1.4)
     - 0.358 and 0.254 ns (slow and ``func`` only, clock-carrying inputs only)
     - 0.351 and 0.274 ns at slow, 0.210 and 0.182 at typical, 0.131 and 0.131 at fast, every tree pin in both modes
     - ``make slews``
   * - worst data pin, slow, partition and top
     - 0.631 and 0.682 ns
     - 0.637 and 0.677 ns
     - same
   * - register clock pins at the typical corner, partition and top
     - within 150 ps
     - 72.6 and 87.2 ps (sign-off ``clock_slew_ps``)
     - sign-off ``clocks``
   * - flat timing, func: setup slow, hold fast
     - +0.157, +0.083 ns
     - +0.141, +0.065 ns
     - ``make flat-timing``
   * - flat timing, shift: setup slow, hold fast
     - +4.589, +0.080 ns
     - +4.477, +0.083 ns
     - same
   * - core clock insertion, slow and fast
     - 3.678 and 1.548 ns
     - 3.618 and 1.516 ns
     - ``make clock-insertion``
   * - core clock skew, slow and fast
     - 0.526 and 0.224 ns
     - 0.553 and 0.234 ns
     - same
   * - register spread at the slow corner, partition and top
     - 0.189 and 0.209 ns
     - 0.136 and 0.252 ns (aim 0.25)
     - same
   * - partition clock pins at the first cell inside, slow
     - within 12 ps
     - within 39 ps (aim 30)
     - same
   * - link outputs change after ``core_clk_o``, fast; stable before the next edge, slow
     - 0.698 and 4.962 ns
     - 0.646 and 5.531 ns
     - ``link_window.tsv``
   * - ``trk_ready_i`` hold, fast; setup, slow
     - +0.190 and +2.616 ns
     - +0.223 and +2.620 ns
     - same
   * - static drop, VSS, partition and top
     - 0.037% and 0.321%
     - 0.037% and 0.311%
     - ``make drop-split``
   * - hand-off port rows: compared, failing, not representable
     - 2,706, 0, 897
     - 2,700, 0, 900
     - ``make handoff``
   * - spares, partition and top
     - 34 and 57 groups; the top's ``wire14064`` 198.5 um from a group
     - 32 and 57 groups; farthest cells 99.3 and 92.5 um
     - ``make spares``
   * - scan chains, partition and top's partition chains
     - 379 or 380, 1,518
     - 380, 1,521
     - ``make corr-scan-sim top-scan-sim``
   * - total power on the workload, partition and top
     - 23.7 and 121.5 mW
     - 23.8 and 122.2 mW
     - sign-off ``power``
   * - synthesized cells in all levels, buffers and ties aside
     - 73,260
     - 73,114
     - sign-off ``all_levels_cells``
   * - placed cells in all levels, spares included
     - 108,030
     - 108,533 (21,159 in each partition, 23,897 at the top)
     - sign-off ``placed_cells``
   * - bench runs, time at the top
     - 8, about 50 s
     - 10, about 94 s
     - sign-off ``bench``

Not done or not met
-------------------

- The release run is three runs on one build folder (above); no run from an
  empty folder was made on ``60adddb``.
- Two design aims of the clock trees are missed on this layout: the top's
  registers spread over 0.252 ns against 0.25 ns, and the partition clock
  pins over 39 ps against 30 ps. Their causes were not analysed.
- The partition's floorplan still sizes its core from its netlist (its
  outline is release 1.3's, 54 um2 under the limit), and the partition has no
  stage for register clock pins at the typical corner (its worst is 73 ps).
- The bench cannot drop the lock in mid ring cycle, so the nodes' edge checks
  are exercised by core resets only. No structural check looks for other
  registers that an asynchronously asserted reset reaches; the mends cover
  the crossings and twiddle paths found by reading both levels' RTL.
- ``make slews`` takes the front-end macro's clock outputs as ideal edges,
  since its views give them no transition.
- The bench's ten runs take about 94 s at the top, against the 40 s of
  sign-off's note; ``test=sample_release`` alone takes about 29 s.
- CI (``.ci/run``) on ``7b52fe7`` passed in 42.5 minutes at 3 jobs beside
  the release's runs, against the aim of 20 minutes.
