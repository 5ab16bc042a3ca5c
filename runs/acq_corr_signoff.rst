Partition sign-off: the first whole run
=======================================

``signoff run signoff/acq_corr.toml --record`` ran every check on the routed
partition of commit ``76c2c89``'s scripts (layout of 04:57). The first run
failed two groups, and after the fixes below the second run gave::

    SIGNOFF PASS acq_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

First run
---------

``structure`` failed on the three lockup latches of the scan chains and on
five constant record bits (``rec_data_o[60:56]``), the slot field that the
partition leaves at zero and the top's record forwarding fills. Both are
listed under ``[[allow]]`` with their reasons.

``gatesim`` failed in every bench run from two of the three random starts, on
the synthesized and the final netlist alike::

    fail synth/test=workload,case=acq_weak: fails from seed2, seed3: BENCH FAIL at 158772.9 ns: top register 0x02 is 0xff00, expected 0x0
    fail final/test=ring,case=acq_strong: fails from seed3: BENCH FAIL at 11092.9 ns: first record of the search is not partition 0 of round 0: p1 r1 slot 13 lags 226 57 peaks 1683 7621 sum 2365 (0x6d710e4d27dc593d)

The RTL failed from the same starts (``+verilator+rand+reset+2``), so the
netlists were not the cause. In a two-state simulation a flop with an
asynchronous reset is cleared only on an edge of its reset or its clock. The
core and sample clocks do not run before the PLL locks, and the front-end model
raised ``pll_lock`` in the same time step as the first rising core clock edge,
so every reset synchronizer of the core domain missed its reset and kept its
random start. With seed 3 that left ``u_corr3``'s core domain unreset, and with
seed 2 the top's own. The model now raises the lock at the first falling edge.
The tracking monitor judged the first core clock edge, before any reset could
act, and the random content of the record forwarding's output register showed
as a record; it now starts judging at the second edge. The ring node's
synchronizer of the running flag kept the ring reset alone, so ``RUNNING`` could
show a core value from before the core's reset. It now takes the ring
crossing's reset, which is asserted while either domain is in reset, like every
other part of the crossing.

The six bench runs then passed on RTL from seeds 1 to 8, from all ones and from
the default start, and the whole sign-off run passed.

Figures
-------

.. list-table:: Second run, partition of ``76c2c89``'s scripts, RTL of ``af0f3be``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +0.813 ns (func, slow)
   * - Hold slack, worst
     - +0.085 ns (func, fast)
   * - Core clock latency, register skew (slow)
     - 1.656 ns, 0.466 ns
   * - Clock pin slew, typical
     - 76 ps
   * - Static IR drop
     - 0.05%
   * - Cells placed, utilization of the core
     - 19,541, 58.7%
   * - Lines and branches covered
     - 99.5%, 99.4%
   * - Mutants caught, control mutants caught
     - 86.7%, 80.0%
   * - Power in the workload run
     - 23.8 mW
   * - DRC, LVS
     - clean, clean

Second layout: diodes at the SRAM inputs
----------------------------------------

The strict antenna deck on the top's run 6 found four nets inside the
partition, at SRAM address and BIST inputs, with ratios of 223 to 269 against
the 220 that may stand (``runs/acq_engine_signoff.rst``). The SRAMs' LEFs give
their inputs no gate area, so the flow's antenna repair never saw those gates.
The global route stage now puts an ``sg13g2_antennanp`` over each SRAM signal
input other than a clock (768 diodes) before it routes, and legalization moves
each to the nearest free sites (largest move 51.5 um, average over all cells
1.0 um). The partition was routed again from the global route with the same
scripts otherwise, and ``signoff run signoff/acq_corr.toml`` gave::

    SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table:: Second layout, RTL of ``3aa4fa6``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and three corners
     - +0.773 ns (func, slow)
   * - Hold slack, worst
     - +0.064 ns (func, fast)
   * - Cells placed, utilization of the core (sign-off's count)
     - 20,193, 59.0%
   * - Lines and branches covered
     - 99.5%, 99.4%
   * - Mutants caught
     - 86.7%
   * - Power in the workload run, static IR drop
     - 23.8 mW, 0.05%
   * - Router violations, DRC, LVS
     - 0, clean, clean

The strict deck on the partition's GDS alone (``scripts/strict_antenna.py
check`` on ``build/acq_corr/6_final.gds``, 8.9 minutes) found no net over a
ratio of 200 in any of its 31 sections. ``make corr-scan-sim
corr-scan-sim-negative`` passed on the new netlist. Hold at the fast corner
fell from +0.085 to +0.064 ns.
