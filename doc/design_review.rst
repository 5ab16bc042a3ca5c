Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it, recomputing its budgets, and reporting only faults that could be
shown. Each row gives the failing case, its severity, the fix now in the plan
or the reason for none, and the test or run that covers it. Tests are runs of
the top-level testbench (``+test=NAME``), and runs are flow stages or the
project's own check scripts.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both rounds of a dwell searched the same bins, since one offset
       register was latched at every round and both rounds send the same
       spectra.
     - high
     - Two offset registers per partition, selected by ``bcast_round``, which
       replaces a kind bit in the broadcast word.
     - ``test=workload``: the eight records of every dwell carry eight
       distinct partition and round pairs, and the case's signal lies in a
       second-round bin.
   * - R2
     - A ring reset or a loss of lock stopped the core clocks mid-round, and
       the engine later finished a dwell with a gap in its window.
     - high
     - A low ``pll_lock`` asserts the core and sample resets, and a ring reset
       clears ``pll_en``, so all three domains stay in reset until relock.
     - ``test=reset_ring``: a ring reset and a loss of lock in mid-round, with
       no record of the interrupted round and a correct dwell after relock.
   * - R3
     - A one-way toggle replayed the last ring write after a core reset, and
       invented a write after a ring reset.
     - high
     - Request and acknowledge toggles, crossing logic reset at both ends,
       ``BUSY`` and ``DROPPED``, twiddle writes only while idle, and a sample
       reset that discards the capture in progress.
     - ``test=reset_core`` and ``test=reset_ring`` (each reset at its minimum
       length in each cycle of a ring-to-core transfer), ``test=ring``
       (twiddle writes before lock and during a transform),
       ``test=reset_sample`` (a sample reset in each phase of a capture),
       ``test=sample_release`` (a sample reset released in each core cycle
       from 25 to 5 before a slot, each slot's records at the place of the
       later slots), ``test=capture_reset`` (a sample reset in each core
       cycle around the crossing of a capture's last averaged sample, each
       slot giving no records or the whole capture at the cycle that the
       interface specification gives) and ``test=reset_writes`` (core resets
       and losses of lock against writes being decided and twiddle writes in
       flight, at every node, with the simulation's edge checks on each
       node's send and drop and on each twiddle RAM's controls).
   * - R4
     - After a core reset alone the core's copies of the settings returned to
       defaults while the ring still showed the old values.
     - medium
     - ``CORE_RESET`` in every node, set by the core reset, refuses a start
       until software has cleared it.
     - ``test=reset_core``: a start refused after a core reset alone.
   * - R5
     - Scan shift toggled ``pll_en`` and the SRAM enables.
     - medium
     - The SRAM wrappers hold ``MEN`` low and the top's node holds ``pll_en``
       low while ``scan_mode_i`` is high.
     - ``test=ring``, which enters and leaves scan mode first, the assertions in
       the SRAM wrappers, and the scan shift simulation of the final netlists.
   * - R6
     - The throughput figure measured latency, not rate.
     - medium
     - ``round_cycles`` is the sustained interval between round starts over
       three dwells, and ``round_latency_cycles`` is reported beside it.
     - ``test=workload``, the locked goal ``bench_round_cycles``.
   * - R7
     - The ring's register count per node was ambiguous.
     - low
     - Two stages per node, eleven in all, stated once in the interface
       specification.
     - ``test=ring``: read data returns exactly 11 ring cycles after the
       request.
   * - R8
     - The 1P 512x32 has its pins on its long edge, so rotated it faced east or
       west, and unrotated the SRAM row was longer than the core.
     - high
     - Each spectrum pair is stacked in one column, the lower RAM mirrored.
     - The floorplan check of macro orientations and pin edges on the placed
       top.
   * - R9
     - Metal5 straps cannot cross the Metal4 supply pins of a rotated SRAM.
     - medium
     - No SRAM is rotated at the top. In a partition TopMetal1 straps reach the
       rotated banks through via stacks.
     - The power grid check at both levels.
   * - R10
     - The sign-off tool counts partitions as macros, which puts the top at
       about 83% for any layout.
     - medium
     - The top's utilization is its own cells, SRAMs and macro over the core
       outside the partitions and channels.
     - The utilization figure of the floorplan check.
   * - R11
     - An SRAM and its 32 output registers cannot share one leaf buffer under
       the fanout limit of 8.
     - low
     - The buffer above the leaves is the common point, with 0.1 ns of leaf
       skew budgeted.
     - The worst SRAM read paths in the first clock tree run.
   * - R12
     - SRAM inputs need up to 1.03 ns of hold at the slow corner.
     - medium
     - Each SRAM is clocked up to 0.4 ns early, and delay cells take the rest.
     - SRAM input hold at both corners in the first clock tree run.

Findings of the second review
-----------------------------

These cases were found by reading the plan and the requirements. Each was
entered in the specification before the RTL was written, or as soon as it was
found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tracking link had no clock at the boundary, so a receiver with its
       own 122.76 MHz clock could capture a mixed record.
     - high
     - The output ``core_clk_o`` on the east edge, taken from the core tree
       next to the tracking registers, and the interface specification tells
       the receiver to use it.
     - The testbench counts core cycles and samples the link with
       ``core_clk_o``. Balancing it to the tracking registers belongs to the
       clock tree stage, which has not run yet.
   * - S2
     - Halving in every butterfly reduced a weak correlation to a few LSB,
       lost in rounding.
     - high
     - The scaling schedule and the product shift are specified per
       transform and derived for noise-limited input, with symmetric
       saturation.
     - ``model/test_correlation.py``: weak signals in noise against a
       floating-point model, and halving in every stage shown to lose them.
   * - S3
     - The reference code was not tied to the capture time, so later dwells
       searched the wrong code phase.
     - high
     - Captures start on a fixed slot grid, the seed is the code at slot 0,
       the generator advances 1,384 chips a slot, and each record carries its
       slot number.
     - ``test=workload``: three dwells checked record by record against the
       model, whose true lag is the same in every slot, and ``test=stall``,
       where a skipped slot shows in the slot field.
   * - S4
     - After a reset in mid-round, records counted by order were assigned to
       the wrong bins.
     - medium
     - Every record carries its partition number and round bit.
     - The reset runs of the testbench check the partition and round fields
       of every record after a reset.
