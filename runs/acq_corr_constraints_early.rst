Partition constraints: early sign-off runs
==========================================

The partition's constraints were judged with ``signoff run --early`` on the
database after the power grid, with a scratch configuration that named both
modes and the partition's SRAMs.

The first SDC gave ``part_id_i`` a false path and the scan ports a false path in
``func``. The timer then reported the registers behind them as unconstrained,
since a false path leaves an endpoint with no timed path::

    Warning: There are 3268 unconstrained endpoints.
      core_part_id_q[0]$_DFF_PN0_/D
      ...

Most of the 3,268 were the scan pins that stitching has not reached yet, which
an early run allows. The strap and the chain ends are now timed: ``part_id_i``
as a core input at the 4.0 ns budget, whose ring copy falls under the crossing
bound, and the scan ports at 18 ns in ``shift`` and 4.0 ns in ``func``, because
the scan flops time their scan input whatever ``scan_en_i`` holds.

The first early run then failed only its ``sdc`` check::

    fail input_delay/func: bcast_data_i[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 4] ns ...)
    fail driver/func: bcast_data_i[0], ... driven by sg13g2_buf_2, and no [[timing.port]] gives its driver

The partition's port budgets are not in its locked limits, so its
configuration must give a ``[[timing.port]]`` entry for every port that the SDC
drives, delays or loads, in both modes. With such entries the early run passed:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - With port entries
   * - constrained
     - PASS (19 items)
     - PASS (19 items)
   * - exceptions
     - PASS (3 items)
     - PASS (3 items)
   * - sdc
     - FAIL (13 of 21 items)
     - PASS (21 items)

In ``shift`` the crossing bound between ``ring_clk`` and ``core_clk`` was later
narrowed to the registers' D pins, so that the scan chain's links between the
two clock trees keep their setup and hold checks there. The early run passed
again on the global placement. Scan chains were not stitched, so the early run
did not judge the scan ports' paths.
