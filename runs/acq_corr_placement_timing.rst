Partition placement: read registers beside the SRAM pins
========================================================

The partition is placed with timing-driven global placement, port buffers,
``repair_design``, setup repair and detailed placement, and timed at the slow
corner with the functional sign-off constraints (5% derates, 250 ps setup
uncertainty, ideal clocks, placement parasitics).

In the first two placements the worst path was the read of a bank into the
register that takes its output. The placer had pulled the 96 read registers
towards their loads, 130 to 330 um from the SRAM pins (median 135 um for bank 0
and 194 um for bank 1), and repair put a buffer on each long wire::

    6.933    6.933 ^ u_bank1.u_ram/A_DOUT[11] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.229    7.162 ^ wire6202/X (sg13g2_buf_4)
    0.035    7.197 ^ u_bank1.rd_data_o[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.368    7.527   library setup time
             0.330   slack (MET)

Global placement now first fixes every register driven by an SRAM output in the
nearest free row beside its pin, just outside the 20 um keep-out, and releases
them after placement. The worst read path then has no buffer::

    6.906    6.906 ^ u_bank0.u_ram/A_DOUT[11] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.000    6.906 ^ u_bank0.rd_data_o[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   -0.334    7.561   library setup time
             0.655   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Banks in the south corners
     - Read registers at the pins
   * - Die (um)
     - 900.0 x 1296.5
     - 883.2 x 1273.9
     - 883.2 x 1273.9
   * - Worst setup slack, slow corner
     - +0.059 ns
     - +0.330 ns
     - +0.655 ns
   * - Total negative slack
     - 0
     - 0
     - 0
   * - Farthest read register from its pin
     - not measured
     - 335 um
     - 26.5 um
   * - Global route wirelength
     - not routed
     - 1,348,401 um
     - 1,263,499 um
   * - Global route overflow
     - not routed
     - 0
     - 0
   * - Utilization, cells and SRAMs over the core
     - 54.0%
     - 57.0%
     - 57.0%

The first placement rests on older RTL with 1,611 flops, the later two on the
same RTL with 1,630. The outline holds the synthesized netlist, without the
synthesis buffers, at 54%. Scan replacement adds 14.5 um2 a flop (about 2.2
points) and the 1,750 tie cells and the repair buffers about one more, so the
placed partition stands at 57.0%, and the floorplan check accepts 1 point below
to 4 points above the target. The target at placement, a worst slack no worse
than -0.41 ns, is met. Hold, the clock tree and detailed routing were not run.
