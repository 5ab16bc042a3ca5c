Testbench at revision codes 0 and 1
===================================

Release 1.3 takes the record's sum field from the power sum shifted right by
``2W - 8`` in place of ``2W - 5``, and shows a revision code in bits 7:4 of
every ``ID`` register (interface specification, sections Arithmetic and
Revision code). The testbench now reads the five ``ID`` registers after each
reset of the design, checks their constant bits and ``part_id_i``, takes the
code, and judges every record's sum field at that code's shift from the
case's power sums (``sums.hex``). The other fields are compared with
``expected.hex`` as before. One bench therefore runs on the RTL at either
revision and on the release 1.2 netlists. With ``+revision=N`` it fails a
design that reads another code. The runs below were made on ``024e484`` and the
scripts' later commit ``a51faf0``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Run
     - Design
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants -j 4``, both
       levels
     - RTL at its default, revision 1
     - ``SIGNOFF PARTIAL`` at both levels, with bench, coverage and mutants
       passing (lock not applicable in the clone)
   * - ``make bench-revision``
     - RTL with ``ACQ_REVISION=0``, ``+revision=0``
     - ``BENCH PASS``, code 0 read, sums judged at a shift of 23
   * - the eight runs of ``bench.plusargs``, from the same build
     - RTL with ``ACQ_REVISION=0``, ``+revision=0``
     - ``BENCH PASS`` in each
   * - ``make bench-revision-negative``
     - RTL at its default with ``+revision=0``
     - fails as it should, on the code
   * - ``scripts/bench_gate.sh DIR 0``
     - release 1.2 final netlists of both levels
     - ``BENCH PASS``, code 0 read, 24 records checked
   * - ``scripts/bench_gate.sh DIR 1``
     - the same netlists, ``+revision=1``
     - fails as it should, on the code and on all 24 sum fields

``DIR`` is the release 1.2 run's build folder. The two CI steps took 55 s
together, from an empty build folder. On the release 1.2 netlists the build
took about 2.2 minutes and the workload 14.5 s. The verdict lines:

.. code-block:: text

   revision code 0, sum field judged at a shift of 23
   workload: 24 records checked, alignment 1
   58 checks, 18251 ring bytes compared
   BENCH PASS

   BENCH FAIL at 4532.9 ns: revision code 0 read, +revision=1 expected
   revision code 0, sum field judged at a shift of 20
   BENCH FAIL: 25 errors

The release 1.3 netlists did not exist when these runs were made, so
``scripts/bench_gate.sh`` ran only on release 1.2's. ``make bench-gate
GATE_NETLISTS=build`` expects code 1 on the changed netlists (``7_eco.v`` of
both levels), and ``make bench-gate-negative GATE_NETLISTS=build`` runs them
with ``+revision=0``, which must fail on the code; the release 1.3 record gives
both results. The flow synthesizes each level's base at ``ACQ_REVISION=0``,
which rebuilds release 1.2's layout, and sign-off, its ``gatesim`` and its
equivalence judge the layouts that the stage ``7_eco`` changed to revision 1,
against the RTL at its default of 1.

Mutants
-------

The first sign-off run at revision 1 (``6289e17``) drew one mutant on a
changed line, partition mutant 0 in ``corr_search.sv`` line 151, which turns
the saturated sum field 4,095 into 3,967. It survived, since no run gave a
saturated record: at revision 1 only slot 1 of the ``extremes`` case reaches
the limit, and ``test=stall`` searches one dwell of it. ``024e484`` runs
``test=reset_sample`` on ``extremes``, whose first search gives the records
of slot 1 alone, and the mutant is caught there. No mutant was drawn on the ``ID`` constants of
either node.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Release 1.2
     - ``6289e17``
     - ``024e484``
   * - ``acq_corr``, all
     - 27 of 30
     - 26 of 30
     - 27 of 30
   * - ``acq_corr``, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - ``acq_engine``, all
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - ``acq_engine``, control
     - 20 of 20
     - 20 of 20
     - 20 of 20

The other survivors are those of release 1.2 (``tests/mutants/README.rst``).
Faults on the changed lines that the draw missed were planted by hand in
copies of the RTL and run with ``BENCH_DESIGN`` and ``BENCH_RUN`` of
``scripts/bench_revision.sh``:

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Fault
     - Run
     - First failure
   * - ``ID_BASE`` without the revision code
     - ``test=workload``
     - revision code 0 in u_corr0 differs from the top's 1
   * - ``NODE_ID`` with the code shifted to bit 5
     - ``test=workload``
     - revision code 1 in u_corr0 differs from the top's 2, then unknown
       revision code 2
   * - ``part_id_i`` in bits 3:2 of the partition ``ID``
     - ``test=workload``
     - ID of u_corr1 outside the revision code is 0x41435204, expected
       0x41435201
   * - sum field from bits 35:24 of the sum
     - ``test=workload``
     - every record, sum 216 where 433 was expected
   * - saturation by bit 35 alone
     - ``test=reset_sample`` on ``acq_weak``
     - none (``BENCH PASS``)
   * - saturation by bit 35 alone
     - ``test=reset_sample`` on ``extremes``
     - records p1 to p3 of round 1 of slot 1, sum 28 where 4,095 was expected

Run time
--------

Reading the five ``ID`` registers adds about 4 us of simulated time to each
run (``test=workload`` ends at 731 us against 727 us, ``test=ring`` at
866 us against 862 us), well under 1%. ``test=reset_sample`` keeps its length
on the new case. The wall times of these runs were taken beside other builds
and are not compared.
