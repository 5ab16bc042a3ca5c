Top back end: scan chains, clock trees and the first routed top
===============================================================

The top was rebuilt from synthesis on the routed partition's views
(abstract of the 04:08 partition run). Scan chains 0 to 3 are stitched after
global placement, the clock trees are built in three stages, and the routed
database is streamed with the partition's layout under its abstract.

Scan
----

The stitch cuts the strip into four upright slices of equal flop count and
orders each slice from the chain's input pin, ring flops first, then the
sample flops and the core flops. A lockup latch on the launching tree stands
at each change of tree, and a synchronizer's first stage is stitched straight
into its second stage::

    scan: 1937 flops in 1924 units, clock trees core ring sample
    scan chain 0: 484 flops, 2 lockup latches
    scan chain 1: 485 flops, 1 lockup latches
    scan chain 2: 484 flops, 0 lockup latches
    scan chain 3: 484 flops, 0 lockup latches

The RTL ties the four scan outputs to the top's one constant net, which also
ties the partitions' straps and the SRAMs' test inputs. The stitch therefore
takes each scan output off that net instead of deleting its tie cell.

Clock trees
-----------

The first tree stopped in the builder's latency balancing, on the macro pin
that drives the core clock::

    [INFO CTS-0033] Balancing latency for clock core_clk
    Signal 11 received
     2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
     3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin

The partitions' core clock pins were then taken off the tree with the SRAM
clock pins, and the register trees were built with ``-no_insertion_delay``.
The partitions get a tree of their own from a root buffer beside the core
clock mux, built in the next session, because a second tree in one session
stops on the builder's tables::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

The tree builder moved the core clock mux to the middle of its loads (1962,
332 um), so the muxes are now held fixed beside the macro's clock pins during
the build.

The balance stage compares the partition pins' arrival plus the partition's
``max_clock_tree_path`` with the mean arrival at the top's registers, and
delays the earlier side by buffers at the mux. With the partition's placed
abstract the core clock pin carried 3.44 pF, its pins arrived at 5 to 8 ns,
and the balance was meaningless. With the routed abstract (0.09 pF, 1.53 ns
inside at the slow corner)::

    partition registers 0.525 ns after the top's, with 1.534 ns inside the partition
    register tree delayed by 1 buffers of 0.425 ns
    u_corr0/core_clk_i at 2.251 ns, its registers at about 3.784 ns, the top's at 3.685 ns
    u_corr3/core_clk_i at 2.238 ns, its registers at about 3.772 ns, the top's at 3.685 ns

Constraints read twice in one session left the input delays of the first read
(no reference pin) beside those of the second, and hold repair chased a false
-9.34 ns at ``u_node.u_port.in_frame_q/D`` with 1,462 buffers. The balance stage
now reads the constraints once, with ``::clock_tree_built`` set, and the
reference register follows every delay added afterwards (402 hold buffers).

In shift every tree hangs on ``ring_clk_i``, so the functional crossings
between the ring and core trees are timed as paths of one clock there, with
the core tree 3.9 ns behind the ring tree. A stage of its own repairs hold in
shift (worst -3.316 ns, 587 buffers). Delaying the ring registers' tree
instead moved the partitions' ring pins to 11.5 ns and doubled the repair, and
was dropped.

.. list-table:: Clock tree stages, slow corner, placement parasitics
   :header-rows: 1

   * - Stage
     - Constraints
     - Setup WNS (ns)
     - Hold WNS before (ns)
     - Hold buffers
   * - 4_2 balance
     - func
     - -3.201
     - -0.472
     - 402
   * - 4_3 shift hold
     - shift
     - +1.886
     - -3.316
     - 587
   * - 5_1 global route
     - func
     - -3.181
     - -0.052
     - 29

Routing
-------

A diode (``sg13g2_antennanp``) stands beside each of the 533 partition inputs
and gates that the partitions drive before global routing. Global routing
found 43 antenna violations, which jumpers and diodes cleared, and the repairs
on routed wires added 29 hold buffers. Detailed routing reached zero markers
in its sixth pass (7,974, 1,070, 804, then 8 and 0), and the first antenna
round after it found 17 nets and added 28 diodes::

    [INFO GRT-0012] Found 17 antenna violations.
    [INFO GRT-0015] Inserted 28 diodes.
    Total wire length = 1756954 um.
    Total number of vias = 127392.

``repair_antennas`` reports a change even when it finds nothing, so the loop
ran two further full reroutes for no violation. The loop now asks
``check_antennas`` before each round. The script was edited while the router
was still reading it, and OpenROAD, which reads its script as it runs, failed
on a cut line (``invalid command name "ptions"``) before writing the database.
The route was run again from the global route.

Open
----

The functional constraints leave four kinds of setup miss at global route,
all of them on scan paths:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Cause
   * - ``u_reset.u_sample_link_sync.stage1_q/SCD``
     - -3.20
     - ring clock into the sample capture through a lockup latch, with no
       exception between the two clocks
   * - ``u_corr3/scan_in_i[0]``, ``u_corr2/scan_in_i[0]``
     - -0.62, -0.29
     - scan input into a ring-clocked pin under the core-to-ring bound of
       8 ns, whose start includes the 3.6 ns latency of the input delay's
       reference register
   * - ``u_node.seed_x2b_q[23]/SCD``, ``u_node.ring_data_o[0]/SCD``
     - -0.54, -0.09
     - the same, at the first ring flop of chains 0 and 1

Shift hold repair and the functional bound of 8 ns on the ring-to-core
crossings pull against each other, and the repair at global route took 47
shift hold buffers out again. Shift hold after routing was not measured.

Sign-off of the first routed top
--------------------------------

``signoff run signoff/acq_engine.toml --only timing,layout`` on the routed
database (GDS streamed at 05:37 with the partition's 04:10 layout) passed
placement, antenna, grid, routing, macros, parasitics, corners, power,
constrained, exceptions, sdc and ir, and failed three groups::

    fail setup/func/slow_1p08V_125C: -2.7586 ns (at least 0), scan_lockup_0_0/Q to u_reset.u_sample_link_sync.stage1_q$_DFF_PN0_/SCD; 10 of 4444 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.7681 ns (at least 0), u_node.u_cdc.word_o[34]$_DFFE_PN0P_/Q to u_settings.seed_x1a_o[2]$_DFFE_PN0P_/D; 97 of 4092 endpoints miss
    fail slew/func/slow_1p08V_125C: 2219 pins over; worst u_sig_spec1.u_ram/A_BM[31] 37.64 ns (at most 0.5952)
    fail port_skew/shift/slow_1p08V_125C/ring_clk: 2.8737 ns (at most 1.2), u_node.u_port.in_data_q[3]$_DFF_PN0_/CLK at 1.999, mean 4.872; 19 of 89 port registers over
    fail slew/func/typ_1p20V_25C: 155.9 ps (at most 150), u_bcast.g_branch[3].branch_data_q[31]$_DFF_P_/CLK; 1 of 1940 pins over

The slew misses sit on the synthesized tie nets: one tie cell drives 1,474
loads (``_10562_``), among them the SRAMs' bit masks. The shift misses, hold
and port skew alike, come from the core tree hanging 2.9 ns behind the ring
tree when both run on ``ring_clk_i``. Functional hold passed at every corner.
