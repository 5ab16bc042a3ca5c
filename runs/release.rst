Release 1.0
===========

This is the record of release 1.0, whose records landed at ``115aeae``.
``runs/release_1_1.rst`` records release 1.1.

``make signoff`` on a clean clone of ``f976d92``, with an empty build folder,
at 8 threads, took 140 minutes and ended ``19 passed, 0 failed``. The
partition's checks ran beside the top's layout, and the top's layout-only
checks beside its sign-off run. ``make handoff`` followed on the same build
folder, and ``signoff run --release`` on each level from the project's root
with that folder's databases. The first attempt, on ``2d42782``, is recorded
in ``closure.rst``.

Sign-off
--------

The partition came out as in the first attempt, with identical views.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - ``signoff run`` in ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed (lock included), 20 minutes at 4 threads
     - SIGNOFF PASS, 31 passed (lock included), 23 minutes at 4 threads
   * - setup, hold
     - +0.746 ns (func, slow), +0.055 ns (func, fast)
     - +0.102 ns (func, slow), +0.052 ns (func, fast)
   * - cells
     - 16,382 synthesized, 20,277 placed
     - 12,615 synthesized, 22,293 placed, 73,207 in all levels
   * - power, IR drop
     - 23.8 mW, 0.049%
     - 122.6 mW, 0.327%

The four closing stages read the same misses as on ``2d42782`` and made the
same repairs: one resized driver (setup -0.054 to +0.126 ns in the stage)
and three hold buffers at the ring port inputs (-0.016 to +0.063 ns).
``runs/signoff.csv`` holds the figures of this run, written by ``signoff run
--record`` on its databases (the partition's in full, the top's with the
checks that give figures).

Flat timing
-----------

``make flat-timing`` on both levels' final netlists and sign-off parasitics::

    flat func slow_1p08V_125C: setup +0.102 ns (0 under 0), hold +0.178 ns (0 under 0), 0 unannotated drivers
    flat func fast_1p32V_m40C: setup +2.454 ns (0 under 0), hold +0.052 ns (0 under 0), 0 unannotated drivers
    flat shift slow_1p08V_125C: setup +3.978 ns (0 under 0), hold +0.310 ns (0 under 0), 0 unannotated drivers
    flat shift fast_1p32V_m40C: setup +6.438 ns (0 under 0), hold +0.064 ns (0 under 0), 0 unannotated drivers

The worst flat path is the butterfly path that the closing stage repaired
(``u_fft.u_butterfly.wi_q[9]`` to ``imag_sum_q[19]``, func slow). The scan
port paths that limited runs 7 to 9 now keep +0.236 ns or more. The full
reports are copied into ``build/handoff/flat_timing/`` by ``make handoff``.

Worst path of each partition interface, the top on the partition's views
against flat (``make boundary-compare``), slack in ns:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, func, slow: views, flat, difference
     - Hold, func, fast: views, flat, difference
   * - broadcast
     - +5.204, +5.210, +0.006
     - +0.289, +0.346, +0.057
   * - record
     - +1.106, +1.109, +0.003
     - +0.314, +0.310, -0.004
   * - ring
     - +33.366, +33.375, +0.009
     - +0.205, +0.257, +0.052
   * - scan
     - +0.236, +0.237, +0.001
     - +0.347, +0.342, -0.005
   * - reset
     - +1.575, +2.208, +0.633
     - no path

In shift the reset row reads +3.888 ns on the views and +3.978 ns flat, and
the scan hold row +0.063 and +0.073 ns. No row is faster on the views by more
than 30 ps, so the comparison passes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core clock, slow
     - insertion 3.906 ns (limit 5.1), skew 0.784 ns (limit 0.8)
   * - core clock, fast
     - insertion 1.607 ns, skew 0.315 ns
   * - drop split
     - VDD 0.049% and 0.297%, VSS 0.034% and 0.327%, VDDA 0.127% at 15 mA
   * - VDDA density
     - 1.50 mA/um on 10 um TopMetal2, limit 16 mA/um
   * - utilization
     - 53.9% and 52.7% at the floorplan, 59.1% and 58.9% routed
   * - channels
     - 19.68 um, no cell, no signal wire
   * - scan shift
     - 4 partition chains (379 to 380) and 8 top chains (483 to 484, 1,518)
   * - strict antenna deck, top GDS
     - pass
   * - port isolation, latency, four-state reset, mutant proofs
     - pass

Every negative run failed as planted.

The core clock skew grew from 0.708 ns (run 9) to 0.784 ns, 16 ps under its
limit. The latest pin is a butterfly register behind one of the balancing
stage's slew buffers (3.906 ns) and the earliest a partition bank SRAM
(3.122 ns). The partitions' views now carry more setup pessimism, and the
top's repairs came out differently around the partition pins.

Hand-off
--------

``make handoff`` took 345 s at 4 threads and passed, and ``make
handoff-negative`` failed each doctored input as planted. The manifest lists
65 files, with the commit marked dirty since the documents of this record
were still being written in the checkout. Read-back::

    lef acq_corr: pass
    gds acq_corr: 58298 references of 51 cells, 34 layers, 0 failures
    lef acq_engine: pass
    gds acq_engine: 77528 references of 54 cells, 45 layers, 0 failures
    port timing: 3000 rows, 2310 compared, 501 not representable, 0 failures

.. list-table:: Port timing, each level's views against its own netlist (every corner alike within 1 to 8 ps)
   :header-rows: 1

   * - Level, mode
     - Compared
     - Not representable
     - Worst, view minus netlist
   * - ``acq_corr``, func
     - 262
     - 5
     - +0.017 ns
   * - ``acq_corr``, shift
     - 268
     - 2
     - +0.025 ns
   * - ``acq_engine``, func
     - 37
     - 160
     - +0.017 ns
   * - ``acq_engine``, shift
     - 203
     - 0
     - +0.017 ns

A row is not representable where a Liberty check cannot state its bound: a
clock that starts inside the level (the top's core clock, from the front-end
macro), or a bound that ignores the clock latency or names inner pins (the
partition's ``part_id_i`` and ``scan_in_i`` under the crossing bounds). Each
such row is printed with both figures and its reason.
