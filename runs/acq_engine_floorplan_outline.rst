Top floorplan: outline from the partition abstract
==================================================

The outline is computed at the floorplan stage from the synthesized netlist
and the partition's abstract. Synthesis gave 12,944 standard cells, 907 of
them buffers from the mapper, which are removed at once, leaving 12,037::

    synthesized cells: 12944, of which 907 buffers
    cells without the mapper's buffers: 12037
    outline: own area 1036747 um2, partition row 3591.8 x 1273.9 um, core 3625.0 x 1814.4 um, die 3634.6 x 1822.0 um
    strip below the partitions: 540.5 um, top utilization 51.8%

The top's own area is its cells, the seven SRAMs and the front-end macro. The
core is 2:1 and holds the row of four partitions and their channels plus the
own area at 52%. The partition abstract grew from 873.6 x 1258.74 um to
883.2 x 1273.86 um between two partition runs, and the outline followed.

With 30 um channels the row needed 3,622 um, and each end of the row then
kept only 6.72 um, too little for the supply straps that join the partitions'
grid to the strip's (see the power grid record). Widening the core for them
dropped the top to 50.7%. The channels are now 19.68 um, the row keeps at
least 12 um at each end, and the outline returns to 51.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 30 um channels, no end gap
     - 30 um channels, 12 um end gaps
     - 19.68 um channels, 12 um end gaps
   * - Core (um)
     - 3635.5 x 1818.2
     - 3646.6 x 1825.7
     - 3625.0 x 1814.4
   * - Strip (um)
     - 544.3
     - 551.9
     - 540.5
   * - Top utilization at synthesis
     - 51.9%
     - 50.7%
     - 51.8%
   * - End gap of the partition row (um)
     - 6.72
     - 12.2
     - 12.0
   * - Top utilization placed
     - not placed
     - 54.1%
     - 55.2%

The placed figure includes the scan flops (1,999) and 1,240 repair and port
buffers. The floorplan check holds it between 51% and 56%.
