Top placement: registers at their pins and the first slack
==========================================================

The first global placement left the broadcast branch registers to the
placer, which put them between the fan-out register and the partitions. A
fence for each (``dbRegion`` of type EXCLUSIVE) stopped global placement::

    [INFO GPL-0019] Utilization:                    -0.884 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The region reported 307,045 um2 of fixed instances in 5,429 um2. The fences
were dropped. Instead, the stage fixes a few groups of registers next to the
pins that justify them while the rest is placed, then frees them for repair
and legalization: the branch registers under each partition's broadcast pins,
the fan-out register above the twiddle RAM, the sample pin registers, the rest
of the sample domain and both clock muxes beside the macro's east face, and
the tracking link's output registers against the east edge.

Without that, the fan-out register sat at x = 2,831 um (the middle is 1,812)
and the sample domain 650 um from the macro, which would spread its clock tree
over the strip. The sample capture column needed rows: the first SRAM now
stands 80 um east of the macro instead of 40.

Pinning the link registers made ``trk_ready_i`` reach them over a 440 um net
driven by an ``a21oi_1`` (1.37 ns), which repair_timing left at -0.084 ns.
Repair with a 600 um wire limit inserts repeaters on the top's long nets
(1,146 buffers in 863 nets, +0.4% area) and cleared it.

.. list-table:: Slow corner, functional constraints, placement parasitics
   :header-rows: 1

   * - Run
     - Pinned groups
     - Wire limit
     - WNS (ns)
     - TNS (ns)
   * - 1
     - branch registers
     - none
     - +0.530
     - 0
   * - 2
     - branch, link
     - none
     - -0.096
     - -0.180
   * - 3
     - all five
     - none
     - -0.227
     - -0.444
   * - 4
     - all five
     - 600 um
     - +0.463
     - 0
   * - 5 (19.68 um channels)
     - all five
     - 600 um
     - +0.547
     - 0

Runs 1 to 3 used the earlier 873.6 x 1258.74 um abstract. The worst path of run 5 is ``trk_ready_i`` to ``u_records.trk_data_o[10]``.
Its target before the tree is -0.41 ns. Hold, the fast corner and the shift
mode were not timed. Detailed placement moved a cell 114 um at most.
