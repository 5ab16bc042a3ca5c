Release 1.5
===========

Release 1.5 changes the layouts of both levels for antennas at the edges of
the hardened blocks and adds a test of a sample reset at the end of a
capture. The RTL is release 1.4's.

Antennas
--------

The strict copy of the kit's antenna deck, which counts a diode or a driver
only from the metal that joins it, read the partition's stream of release 1.4
at a ratio of 220 on Metal4 against the technology LEF's 200, on the net of
``u_bank0.u_ram/A_BIST_CLK``. The flow put a diode beside every SRAM input
but skipped every pin named ``*_CLK``, which took the tied BIST clocks with
the real ones; ``check_antennas`` reads an SRAM's own wire only from its
LEF's partial area.
``make antenna-strict`` read only the top's stream and let ratios up to 220
stand, so it passed release 1.4 with 219.08 on a partition net.

Each level now lists its hardened blocks: the SRAMs in the partition; the
partitions, the SRAMs and the front-end macro at the top. Every input of a
block, clocks and tied pins included, and every standard cell input that a
block drives, gets an ``sg13g2_antennanp`` named after the pin, at global
routing and again in every later stage that routes changed cells, so that a
gate that a repair puts behind a block is covered too. The macro's RF inputs
take none (a diode would load the receive path; its LEF gives their gate
area). ``make antenna-strict`` reads each level's stream, the partition's
with its three SRAM layouts required and the top's with its four partitions,
and fails every net that the strict copy reports, that is every net over
200; its negative run now fails the 205.57 row of its planted case as well.

A first run with the diodes (``98317da``, build folder of its own) signed
off the partition (29 checks) but the strict deck read one net of the
partition's stream at 201.84 on Metal2, ``u_bank1.u_ram/A_BIST_BM[9]``:

::

    FAIL  net in acq_corr at (642.53, 525.03): ratio 201.84 on Ant.b_Metal2, over on Ant.b_Metal2 to Ant.b_TopMetal2

Its tie cell stood 230 um from the pin, at the SRAM's far corner, and the
route ran 190 um of Metal2 along the SRAM's edge (38.5 um2, with 1.8 um2 of
the SRAM's own Metal2) before the diode and the tie joined it on Metal3.
``check_antennas`` read the net at 191.82 on Metal2, without the SRAM's own
metal. 471 of the partition's 626 tie cells at SRAM pins were 120 um or more
from their pins. ``0bcd967`` puts each tie cell that drives only a block's
input over the pin before legalization, beside its diode, at both levels.
``repair_antennas`` did not serve here: in a session that read the routed
database it reported ``GRT-0012 Found 0 antenna violations`` at
``-ratio_margin 50`` and added no diode, while ``check_antennas`` read this
net at 191.82. After detailed routing the flow repairs only what
``check_antennas`` finds over 200 (on the release run 4 diodes at the top
and 1 in the partition), so nothing in the flow keeps a margin between the
two counts.

A sample reset at the end of a capture
--------------------------------------

A mutant of ``sample_capture``, the held word ``word_q`` reset to 1 instead
of 0, passed every test of CI on release 1.4. No run of the bench caught it,
and the
word's reset value was thought to reach no output, since the core end takes
the word only on a change of the request toggle, and the toggle change that a
sample reset makes reaches the core end no earlier than the core end's own
copy of that reset. A proof that the mutant changes none of the capture's
outputs (the top's reset logic and two copies of the capture on free clocks,
with the resets held for their minimum lengths) ended in a counterexample in
19 steps, which shows a fault of the RTL. A sample reset that asserts in the
one core cycle after the last averaged sample of a capture has crossed, and
before the core end takes it, clears the held word while its toggle is on its
way. The core end then takes the reset value as the capture's last sample,
one edge before its own copy of the reset arrives, the capture is complete,
and the slot gives records from a wrong sample, where the interface
specification (Resets) discards a capture in progress at a sample reset and
that slot produces no records.

``test=capture_reset`` fixes the pairing with a sample reset of minimum
length in cycle 12,000 of each slot, after its capture, and puts another in
one core cycle of the next slot, from cycle 6,128 to 6,148, one slot each
(the case ``acq_long``, 21 slots). Each slot must give no records or the
records of the phase's one alignment, and the slots without records must
come first. On the RTL it fails:

::

    sample reset in cycle 6142 of slot 15: no records
    BENCH FAIL at 3300266.7 ns: sample reset in cycle 6143 of slot 16: records 0b11111111 that match no one alignment
    sample reset in cycle 6144 of slot 17: captured at alignment 23

It fails alike with the mutant. A copy of the RTL whose held word has no reset
and loads only while the crossing is out of reset, run once outside the
tree, passes it: slot 16 is captured at alignment 23 with the real last
sample. The RTL is not changed in this release. ``make bench-capture-reset``
runs the test with the flags of sign-off's bench check, outside sign-off's
bench list, since sign-off's mutant check needs every listed run to pass on
the RTL; ``make signoff`` counts it as a failed step.

Release run
-----------

``make signoff`` on a clean clone of ``0bcd967`` with an empty build
folder, at 8 threads, built the partition in 14 minutes and the top in 49
and ended after 113 minutes with ``22 passed, 4 failed``. While the top's
ECO rounds ran, the sign-off of the first run's top (on ``98317da``'s flow,
in the other folder) failed ``electrical``:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ref_spec1.u_ram/A_DOUT[17] 67.96 fF (at most 64)

The slew stage's first repair had put a buffer 250 um from the pin, by its
own estimate, and its second pass reported the net on the extracted wires and
left it, since it repairs slow edges only. ``6a28e54`` has that pass buffer
every hardened block output over its capacitance limit beside the pin; tried
on the first run's database it buffered that one net. The release run's
clone was moved to ``6a28e54`` before its top's slew stage began, which on
this layout found no such output. The four failed steps:

- the partition's sign-off failed ``record`` alone (wire length 794,469
  against 959,930 um: the tie cells now stand beside their pins), and the
  top's failed ``record`` (2,496 excepted endpoints against 2,488) and
  ``levels``, which reads the partition's run. Both ran again with
  ``--record`` on the same layouts: SIGNOFF PASS, 28 checks at the partition
  and 29 at the top.
- ``make bench-capture-reset`` fails on the RTL (above).
- ``make spares`` fails at the top: ``wire14024``, a repeater of the global
  route's repair in the bottom row east of the front-end macro, stands
  194.7 um from a group, and one more cell is beyond 100 um. Release 1.3 had
  the same miss there; release 1.4's layout met the reach.

``make antenna-strict`` passed at both levels: no net over 200 in the
partition's stream (5.2 minutes) nor in the top's (8.7 minutes), and the
negative run fails its three planted nets and the layout without partitions.
``make handoff`` then ran on the same folder and passed (manifest of 69 files
naming ``6a28e54`` as dirty, since ``--record`` had written
``runs/signoff.csv`` in the clone; 3,792 port rows, 2,700 compared with none
failing, 900 not representable), ``make handoff-negative`` failed every
planted fault, and ``signoff run --release`` from the project root passed at
both levels (30 checks at the partition, 31 at the top, the lock included).

CI (``.ci/run``) on a clean clone of ``2a0ff0d`` with an empty HOME passed
(13 passed) in 36.5 minutes at 3 jobs beside the first run, and on
``fd0152d``, the release's records, in 18.4 minutes at 4 jobs with nothing
else running.

Sign-off and the project's checks
---------------------------------

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
     - Source
   * - sign-off, partition and top
     - PASS, 28 and 29 checks; ``--release`` 30 and 31
     - PASS, 28 and 29 checks; ``--release`` 30 and 31
     - ``signoff run``
   * - partition setup, slow: func, shift
     - +0.785, +1.053 ns
     - +0.784, +1.081 ns
     - sign-off ``slack``
   * - partition hold, fast: func, shift
     - +0.070, +0.125 ns
     - +0.038, +0.112 ns
     - same
   * - top setup, slow: func, shift
     - +0.139, +4.384 ns
     - +0.065, +4.416 ns
     - same
   * - top hold, fast: func, shift
     - +0.065, +0.083 ns
     - +0.051, +0.051 ns
     - same
   * - worst clock tree pin, partition and top, slow, typical, fast
     - 0.351, 0.210, 0.131 and 0.274, 0.182, 0.131 ns
     - 0.333, 0.202, 0.125 and 0.292, 0.222, 0.181 ns
     - ``make slews``
   * - worst data pin, slow, partition and top
     - 0.637 and 0.677 ns
     - 0.633 and 0.649 ns
     - same
   * - register clock pins at the typical corner, partition and top
     - 72.6 and 87.2 ps
     - 65.6 and 111.2 ps
     - sign-off ``clocks``
   * - flat timing, func: setup slow, hold fast
     - +0.141, +0.065 ns
     - +0.082, +0.038 ns
     - ``make flat-timing``
   * - flat timing, shift: setup slow, hold fast
     - +4.477, +0.083 ns
     - +4.495, +0.051 ns
     - same
   * - core clock insertion, slow and fast
     - 3.618 and 1.516 ns
     - 3.801 and 1.583 ns
     - ``make clock-insertion``
   * - core clock skew, slow and fast
     - 0.553 and 0.234 ns
     - 0.632 and 0.240 ns
     - same
   * - register spread at the slow corner, partition and top
     - 0.136 and 0.252 ns (aim 0.25)
     - 0.140 and 0.459 ns (aim 0.25)
     - same
   * - partition clock pins at the first cell inside, slow
     - within 39 ps (aim 30)
     - within 27 ps
     - same
   * - link outputs change after ``core_clk_o``, fast; stable before the next edge, slow
     - 0.646 and 5.531 ns
     - 0.587 and 5.627 ns
     - ``link_window.tsv``
   * - ``trk_ready_i`` hold, fast; setup, slow
     - +0.223 and +2.620 ns
     - +0.258 and +2.555 ns
     - same
   * - static drop, VSS, partition and top
     - 0.037% and 0.311%
     - 0.037% and 0.315%
     - ``make drop-split``
   * - hand-off port rows: compared, failing, not representable
     - 2,700, 0, 900
     - 2,700, 0, 900
     - ``make handoff``
   * - spares, partition and top
     - 32 and 57 groups; farthest cells 99.3 and 92.5 um
     - 32 and 57 groups; farthest cells 99.3 and 194.7 um (2 cells beyond 100 um at the top)
     - ``make spares``
   * - antenna diodes placed, partition and top
     - SRAM inputs but ``*_CLK``; partitions' pins
     - 882 and 2,230 (stage counts, repair's included)
     - ``make stage-cells``
   * - strict antenna deck
     - top's stream, worst 219.08, allowed up to 220
     - both streams, no net over 200
     - ``make antenna-strict``
   * - wire length, partition and top
     - 959,930 and 1,880,360 um
     - 794,469 and 1,890,119 um
     - sign-off ``routing``
   * - total power on the workload, partition and top
     - 23.8 and 122.2 mW
     - 23.7 and 122.0 mW
     - sign-off ``power``
   * - placed cells in all levels, spares and diodes included
     - 108,533 (21,159 in each partition, 23,897 at the top)
     - 109,143 (21,252 and 24,135)
     - sign-off ``placed_cells``
   * - bench runs, time at the top
     - 10, about 94 s
     - 10, 81 s
     - sign-off ``bench``

Not done or not met
-------------------

- ``test=capture_reset`` fails on the RTL: a sample reset in the one core
  cycle after a capture's last averaged sample has crossed gives that slot
  records from the held word's reset value. The RTL is not changed in this
  release; the mutant of that reset value shows at the ports only there.
- The top's spares miss the 100 um reach at two cells (``wire14024`` at
  194.7 um).
- The top's registers spread over 0.459 ns at the slow corner against the
  aim of 0.25 ns (0.252 ns in release 1.4); the cause was not analysed. The
  skew, 0.632 ns, stays under the 0.65 ns aim.
- The release run's clone moved to ``6a28e54`` before the top's slew stage;
  no run from an empty folder was made on ``6a28e54`` itself.
- Nothing in the flow keeps a margin between ``check_antennas`` and the
  strict deck; the deck on both streams is the check.
- The open items of release 1.4 that this release does not touch stand as
  the README lists them.
