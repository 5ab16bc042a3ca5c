Partition scan chains
=====================

The chains are stitched at the end of global placement by
``scripts/scan_stitch.tcl``, which the global placement stage sources. The 1,517
scan flops are cut into four vertical strips of equal flop count, one chain a
strip. Inside a strip the ring clock flops come first and the core clock flops
after them, each group in nearest-neighbour order from the chain's scan input.
Each of the seven synchronizers (four reset synchronizers, the request and
acknowledge synchronizers of the ring crossing and the core-reset flag
synchronizer) is kept as one unit, its first stage stitched straight into its
second, so that the first stage keeps a single load and no chain can end on it.
A chain that passes from the ring clock to the core clock does so through an
``sg13g2_dllrq_1`` on the ring clock with ``RESET_B`` tied high. The tie cells
that held ``scan_out_o`` low are removed, and every ``SCE`` pin is joined to
``scan_en_i``. The order is written to ``build/acq_corr/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 379
     - 1
   * - 1
     - 380
     - 1
   * - 2
     - 379
     - 1
   * - 3
     - 379
     - 0

The fourth strip holds no ring clock flop, so it needs no latch.

``scripts/scan_shift_sim.py`` builds the netlist with Verilator, with the cells
modelled from the typical Liberty by Yosys, the clock gate from its own model
and the SRAMs as empty shells. Both clock pins are driven from one 40 ns clock,
``scan_mode_i`` and ``scan_en_i`` are high, and 256 random bits are shifted into
each chain. Every chain must return them after exactly its flop count, since a
lockup latch passes its data within the cycle::

    chain 0: 256 bits out after exactly 379 cycles
    chain 1: 256 bits out after exactly 380 cycles
    chain 2: 256 bits out after exactly 379 cycles
    chain 3: 256 bits out after exactly 379 cycles
    SCAN SHIFT PASS

This holds on the placed netlist and on the routed one (``make corr-scan-sim``,
about 28 s, with the clock tree, the hold buffers and the antenna diodes in
place). ``make corr-scan-sim-negative`` rewires a copy of the routed netlist so
that the flop after the middle of chain 2 takes the scan input of the one
before it, and requires the simulation to fail::

    FAIL chain 2: 124 of 256 bits wrong after 379 cycles
    SCAN SHIFT FAIL

Scan enable fans out to every flop from one port, and its 4.0 ns budget in the
flow constraints cost 1.44 ns of setup until the resize stage buffered it.
The sign-off workload ran on the routed netlist for the power check. The check
``gatesim`` was not run.
