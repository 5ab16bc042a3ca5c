Sizing of DATA_WIDTH
====================

The partition and the top were synthesized by ORFS (``ABC_AREA = 1``, flat,
slow corner) at each accepted width, from the RTL of commit ``a5f7bf9`` with
only ``acq_pkg::DATA_WIDTH`` changed. Cell counts include the SRAM instances
and, at the top, the partition and macro instances. Buffers are the mapper's
``sg13g2_buf_*`` cells, which the floorplan stage removes before placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Cells
     - Buffers
     - Cells without buffers
     - Estimate
   * - ``acq_corr``
     - 16
     - 19,187
     - 1,266
     - 17,921
     - 14,000
   * - ``acq_corr``
     - 15
     - 18,632
     - 1,205
     - 17,427
     - 14,000
   * - ``acq_corr``
     - 14
     - 17,701
     - 1,145
     - 16,556
     - 14,000
   * - ``acq_engine``
     - 16
     - 12,944
     - 907
     - 12,037
     - 15,000
   * - ``acq_engine``
     - 15
     - 12,714
     - 864
     - 11,850
     - 15,000
   * - ``acq_engine``
     - 14
     - 12,479
     - 874
     - 11,605
     - 15,000

The partition moves towards its estimate by 1,365 cells from 16 to 14 bits,
while the top moves away from its estimate by 432 cells. With four partitions
the design as a whole is nearest the estimates at 14 bits, so the width is 14.

The width was then derived through the datapath (operand registers and
multipliers sized from the width, not from 16 bits). The partition synthesized
from commit ``59abb81`` has 16,385 cells, of which 998 are buffers, so 15,387
without them, still 10% over the estimate. The five complex multipliers and
squarers of the partition take most of it.
