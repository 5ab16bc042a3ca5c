Top constraints: early sign-off run on a trial netlist
======================================================

The top's constraints were judged with ``signoff run --early`` on a trial
synthesis of ``acq_engine`` (12,956 cells), with the partition as a black box
from its placed abstract and a scratch configuration. The first run failed::

    FAIL  constrained  14 of 19 items passed
        fail input_delay/func: 1 inputs have no set_input_delay: ref_clk_i
        fail output_delay/shift: 1 outputs have no set_output_delay: core_clk_o
        fail clock/shift: 1 register clock pins have no clock: u_rf/sample_clk
    FAIL  sdc          14 of 21 items passed
        fail driver/func: core_rst_ni, ref_clk_i, ring_clk_i and 2 more: no set_driving_cell for both edges, min and max
        fail target/ref_clk_i: no mode defines a clock on it

The fixes in the SDC: ``ref_clk`` is created on ``ref_clk_i`` in both modes,
since the design names that port as a clock and it reaches only the macro. The
forwarded clock on ``core_clk_o`` is created in both modes, from the core clock
in ``func`` and from ``ring_clk_i`` in ``shift``, where the core clock mux
selects it. In ``shift`` the macro's two clock pins are held at 0 by case
analysis, since the top holds ``pll_en`` low and the unlocked macro holds its
clocks low. Every digital input gets the ``sg13g2_buf_2`` driver, and every
output 20 fF. The crossing bound from the core clock to the sample clock matched
no path and was dropped.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fixes
   * - constrained
     - FAIL (14 of 19)
     - PASS (19)
   * - exceptions
     - PASS (2)
     - PASS (3)
   * - sdc
     - FAIL (14 of 21)
     - PASS (21)

The second run needed ``[[timing.port]]`` entries beyond the locked limits:
drivers for the resets, clocks and test controls, the load of ``core_clk_o``,
the scan ports in ``func`` and the tracking link in ``shift``. The macro's lock
output is bounded by ``set_max_delay -from u_rf/pll_lock``, which the timer
refuses (STA-1554, not a valid start point) because the macro's Liberty gives
``pll_lock`` no timing arc. The lock synchronizer's input stays unbounded until
that view gives the pin an arc. The first run also asked for 10% derates on the
four partitions, because the scratch configuration named the partition's slow
view as its typical one. With the abstract's own typical view that item passed.
The top was neither placed nor timed with parasitics.
