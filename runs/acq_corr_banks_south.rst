Partition floorplan: banks moved to the south corners
=====================================================

The first floorplan of ``acq_corr`` put the two rotated banks along the west
and east edges with their tops level with the bottom of the twiddle RAM, which
sat centred on the north edge. A trial global route of the detailed placement,
with the layer adjustments of the later routing stage (0.65 on Metal2, 0.5 on
Metal3, 0.15 on Metal4 and Metal5), stopped with congestion::

    [WARNING GRT-0281] Net _17060_ has a large fanout of 1285 terminals.
    [WARNING GRT-0281] Net core_clk_i has a large fanout of 1342 terminals.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report listed 564 overflowed cells (267 horizontal, 297
vertical), all with a capacity of 0, over the twiddle RAM and over the east
bank. The rows left of and right of the twiddle RAM above the banks formed two
pockets of about 200 x 100 um whose only way out was a channel of 3.8 um between
the twiddle RAM and a bank. The placer filled them with logic, whose nets then
had to cross the SRAMs, where Metal2 to Metal4 are obstructed.

The banks now stand flush with the core's south edge. The band between their
tops and the twiddle RAM's halo is open from edge to edge, and the pins on the
south edge lie between the two banks. The same run showed that a single tie
cell drove the reset pins of all 1,284 flops without a reset (net ``_17060_``),
so the floorplan stage now runs ``repair_tie_fanout`` before it removes the
synthesis buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Banks under the twiddle RAM
     - Banks in the south corners
   * - Core (um)
     - 864.5 x 1251.2
     - 873.6 x 1266.3
   * - Global route overflow
     - 564 cells, route stopped
     - 0
   * - Global route runtime
     - 1 min 48 s (failed)
     - 7 s
   * - Worst setup slack at global route, flow constraints
     - not reached
     - +0.33 ns

The RTL changed between the two runs (cell area after buffer removal 232,430
and 244,527 um2), so the outlines differ. Detailed routing was not run.
