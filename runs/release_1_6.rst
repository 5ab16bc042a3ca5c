Release 1.6
===========

Release 1.6 mends the sample capture's crossing, so that a sample reset near
the end of a capture either discards it or leaves it whole, and lays both
levels out again from synthesis with release 1.5's flow. The partition's RTL
is unchanged.

A sample reset at the end of a capture
--------------------------------------

On release 1.5, ``test=capture_reset`` failed: a sample reset that asserted
in the one core cycle after a capture's last averaged sample had crossed gave
that slot records from a wrong last sample (slot 16, reset in cycle 6,143).
``sample_capture`` cleared the held word ``word_q`` with its toggle on the
sample end's crossing reset, which asserts with the pin. The core end takes
the sample reset two core edges later, so a word whose toggle was already in
the synchronizer was loaded as I 0, Q 0 and counted one edge before the core
end's reset arrived, and the capture completed with a sample that the
front-end macro never delivered. The interface specification discards a
capture in progress, and that slot produces no records.

``word_q`` now has no reset and loads only with its toggle, as the ring
crossing's held word already did. The ring crossing's word and verdict are
the only other held words that cross between clocks, and neither has a
reset. The interface specification (Resets, row ``sample_rst_ni``) now gives
the cycle: counted as in the table of a dwell's timing, a reset that asserts
in or before cycle 6,137 plus ``p - 1`` of a slot discards its capture, and a
later one leaves it whole.

``test=capture_reset`` now reads the place ``p`` from the first record of a
captured slot, which the table puts in cycle 23,752 plus ``p - 1``, and
checks that the last reset that discards the capture is in cycle 6,137 plus
``p - 1``. On the mended RTL:

::

    sample reset in cycle 6142 of slot 15: no records
    sample reset in cycle 6143 of slot 16: captured at alignment 23
    sample resets in cycles 6128 to 6148: no records up to cycle 6142, captured from cycle 6143
    place p = 6: the last reset that discards the capture is in cycle 6137 + p - 1

It fails on release 1.5's RTL (records of slot 16 match no alignment) and, out
of the tree, on a copy of the mended RTL with one more core edge ahead of the
core end's sample reset:

::

    sample resets in cycles 6128 to 6148: no records up to cycle 6141, captured from cycle 6142
    BENCH FAIL at 3300266.7 ns: at p = 6 a reset in cycle 6142 or earlier must discard the capture and a later one keep it

The test is the eleventh run of the top's bench list, so sign-off's bench,
gate-level and mutant checks and CI run it; ``make bench-capture-reset`` is
gone. ``signoff run --only lock,design,bench,coverage,mutants`` at the top
passed on the mended RTL with the five survivors that
``tests/mutants/README.rst`` lists; the mutant of the held word's reset value
no longer exists. In the release run's sign-off the test passed on the top's
synthesized and final netlists from four starts each (``gatesim``).

Release run
-----------

``make signoff`` on a clean clone of ``f4c3bd3`` with an empty build folder,
at 8 threads, built the partition in 10 minutes and the top in 35 and ended
after 77 minutes with ``23 passed, 2 failed``. The partition's synthesis
netlist, final DEF and final netlist are byte for byte release 1.5's, and its
stream is too but for its dates (``scripts/rebuild_compare.py`` against the
release 1.5 run's folder), since its RTL and flow did not change. Its
sign-off passed with ``record`` (29 checks). The two failed steps:

- the top's sign-off failed ``record`` alone, on the new layout:

  ::

      fail excepted_endpoints: 2476, recorded as 2496 (within 0.02)

  It ran again with ``--record`` on the same layout: SIGNOFF PASS, 29
  checks.
- ``make spares`` fails at the top:

  ::

      FAIL  2 of 18638 logic cells beyond 100 um of a group, farthest wire14566 at 122.9 um

  ``wire14566`` is a repeater of the global route's repair. Release 1.5
  missed the reach at two cells as well (194.7 um), release 1.4 met it.

``make antenna-strict`` passed at both levels, with no net over 200 in the
partition's stream (3.3 minutes) nor in the top's (8.0 minutes).
``make handoff`` then ran on the same folder and passed (manifest of 69
files naming ``f4c3bd3`` as dirty, since ``--record`` had written
``runs/signoff.csv`` in the clone; 3,792 port rows, 2,700 compared with none
failing, 900 not representable), ``make handoff-negative`` failed every
planted fault, and ``signoff run --release`` from the project root passed at
both levels (30 checks at the partition, 31 at the top, the lock
included).

CI (``.ci/run``) on a clean clone of ``f4c3bd3`` with an empty HOME passed
(13 passed) in 20.4 minutes at 4 jobs beside the release run, and on
``8cb7109``, the release's records, in 19.9 minutes at 4 jobs with nothing
else running.

Sign-off and the project's checks
---------------------------------

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Source
   * - sign-off, partition and top
     - PASS, 28 and 29 checks; ``--release`` 30 and 31
     - PASS, 29 and 29 checks; ``--release`` 30 and 31
     - ``signoff run``
   * - partition setup, slow: func, shift
     - +0.784, +1.081 ns
     - +0.784, +1.081 ns
     - sign-off ``slack``
   * - partition hold, fast: func, shift
     - +0.038, +0.112 ns
     - +0.038, +0.112 ns
     - same
   * - top setup, slow: func, shift
     - +0.065, +4.416 ns
     - +0.111, +4.592 ns
     - same
   * - top hold, fast: func, shift
     - +0.051, +0.051 ns
     - +0.069, +0.069 ns
     - same
   * - worst clock tree pin, partition and top, slow, typical, fast
     - 0.333, 0.202, 0.125 and 0.292, 0.222, 0.181 ns
     - 0.333, 0.202, 0.125 and 0.319, 0.246, 0.202 ns
     - ``make slews``
   * - worst data pin, slow, partition and top
     - 0.633 and 0.649 ns
     - 0.633 and 0.639 ns
     - same
   * - register clock pins at the typical corner, partition and top
     - 65.6 and 111.2 ps
     - 65.6 and 102.2 ps
     - sign-off ``clocks``
   * - flat timing, func: setup slow, hold fast
     - +0.082, +0.038 ns
     - +0.128, +0.038 ns
     - ``make flat-timing``
   * - flat timing, shift: setup slow, hold fast
     - +4.495, +0.051 ns
     - +4.664, +0.069 ns
     - same
   * - core clock insertion, slow and fast
     - 3.801 and 1.583 ns
     - 3.624 and 1.507 ns
     - ``make clock-insertion``
   * - core clock skew, slow and fast
     - 0.632 and 0.240 ns
     - 0.495 and 0.174 ns
     - same
   * - register spread at the slow corner, partition and top
     - 0.140 and 0.459 ns (aim 0.25)
     - 0.140 and 0.271 ns (aim 0.25)
     - same
   * - partition clock pins at the first cell inside, slow
     - within 27 ps
     - within 28 ps
     - same
   * - link outputs change after ``core_clk_o``, fast; stable before the next edge, slow
     - 0.587 and 5.627 ns
     - 0.636 and 5.559 ns
     - ``link_window.tsv``
   * - ``trk_ready_i`` hold, fast; setup, slow
     - +0.258 and +2.555 ns
     - +0.241 and +2.568 ns
     - same
   * - static drop, VSS, partition and top
     - 0.037% and 0.315%
     - 0.037% and 0.317%
     - ``make drop-split``
   * - hand-off port rows: compared, failing, not representable
     - 2,700, 0, 900
     - 2,700, 0, 900
     - ``make handoff``
   * - spares, partition and top
     - 32 and 57 groups; farthest cells 99.3 and 194.7 um (2 cells beyond 100 um at the top)
     - 32 and 57 groups; farthest cells 99.3 and 122.9 um (2 cells beyond 100 um at the top)
     - ``make spares``
   * - antenna diodes placed, partition and top
     - 882 and 2,230
     - 882 and 2,239
     - ``make stage-cells``
   * - strict antenna deck
     - both streams, no net over 200
     - both streams, no net over 200
     - ``make antenna-strict``
   * - wire length, partition and top
     - 794,469 and 1,890,119 um
     - 794,469 and 1,889,128 um
     - sign-off ``routing``
   * - total power on the workload, partition and top
     - 23.7 and 122.0 mW
     - 23.7 and 122.0 mW
     - sign-off ``power``
   * - placed cells in all levels, spares and diodes included
     - 109,143 (21,252 in each partition, 24,135 at the top)
     - 109,170 (21,252 and 24,162)
     - sign-off ``placed_cells``
   * - bench runs at the top, time
     - 10, 81 s
     - 11, 70 s
     - sign-off ``bench``

Not done or not met
-------------------

- The top's spares miss the 100 um reach at two cells (``wire14566`` at
  122.9 um); listed in ``signoff/pending``.
- The top's registers spread over 0.271 ns at the slow corner against the
  aim of 0.25 ns; the cause was not analysed.
- The bench's sweep puts each reset at one phase of the core cycle, half a
  period after the edge, and runs at the default revision code only; other
  phases and revision 0 were not swept.
- The open items of release 1.5 that this release does not touch stand as
  the README lists them.
