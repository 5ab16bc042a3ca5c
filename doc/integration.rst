Integration notes
=================

The engine is delivered as one hard block, ``acq_engine``, with a die of
3,567.36 x 1,787.94 um and a core of 3,557.76 x 1,780.38 um. The RF front-end
macro ``u_rf`` holds the southwest corner, the seven SRAMs stand along the
south edge of the strip below the partitions, and four copies of the
correlator partition ``acq_corr`` stand in one row along the north edge.
Signals enter on Metal2 and Metal3 at the die edges and the supplies on
TopMetal2. Ports, registers and the behaviour behind them are specified in the
interface specification, and the floorplan and clocking in the implementation
plan.

The figures come from the release 1.6 run (``make signoff`` from an empty
build folder on a clean clone of ``f4c3bd3``, then ``make handoff`` on the
same folder, as recorded in ``runs/release_1_6.rst``), which passed sign-off
at both levels. Each table or figure names the check or session that made it.
Coordinates are pin centres in um from the die's lower left corner, read from
the final database of each level's sign-off run.

Release 1.6
-----------

What changes for the integrator against release 1.5:

* Function. A sample reset near the end of a capture either discards the
  capture or leaves it whole, at the cycle that the interface specification
  gives (section Resets). In release 1.5 and earlier, a reset that asserted
  in the one core cycle after the capture's last averaged sample had crossed
  gave that slot records of a last sample of 0, which the front-end macro had
  not delivered. The sum field and the revision code are release 1.3's
  (code 1).
* Layout. Both levels are laid out again from synthesis with release 1.5's
  flow. The partition's RTL is unchanged, and its layout is release 1.5's
  (DEF and netlist identical); the top's layout is new. Outlines, pins,
  keep-outs and supply pins are release 1.5's.
* Views. The top's views are new, the partition's carry release 1.5's
  timing; scan chains are as in release 1.5.
* Spares. The groups are those of release 1.5, none used; two cells at the
  top lie beyond the 100 um reach (section Spare cells).

Release 1.5
-----------

What changes for the integrator against release 1.4:

* Function. None; the RTL is release 1.4's.
* Layout. Both levels are laid out again from synthesis, with an antenna
  diode beside every input of each hardened block and every gate that one
  drives, and each tied input's tie cell beside its pin. Every layer of both
  streams changes. Outlines, pins, keep-outs and supply pins are release
  1.4's. Each level's stream, with the SRAMs' and the partitions' layouts
  inside, has no net over the technology LEF's antenna ratio of 200 under the
  strict copy of the kit's deck (``make antenna-strict``).
* Views. Every view is new; scan chains are as in release 1.4.
* Spares. The groups are those of release 1.4's grid, none used; two cells
  at the top lie beyond the 100 um reach (section Spare cells).

Release 1.4
-----------

What changes for the integrator against release 1.3:

* Function. Three reset cases behave as the interface specification now
  states (section Resets). A slot that begins after a sample reset but before
  the first averaged sample of the new pairing has reached the core (12 to 15
  core cycles after the release) is skipped, where release 1.3 captured it
  one averaged sample late. A ring node sees a core reset or a loss of lock
  within three ring cycles, so ``BUSY`` clears then rather than at once, and a
  core write that the node takes before then is lost and not counted. A
  twiddle write that meets a reset is written whole or not at all. The sum
  field and the revision code are release 1.3's (code 1).
* Layout. Both levels are laid out again from synthesis, so every layer of
  both streams changes. Outlines, pins, keep-outs and supply pins are
  release 1.3's.
* Views. Every view is new. The partition's scan chains hold 380 flops each
  and the top's partition chains 1,521 (section Scan).
* Spares. The groups are placed afresh at both levels and none is used.

Pins and keep-outs
------------------

Top level
~~~~~~~~~

Signal pins are 1.00 x 0.24 um on the west and east edges and 0.24 x 1.00 um
on the south edge. Bits of a bus follow each other in index order, bit 0
first, from south to north.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 8 10 52 16 14

   * - Edge
     - Layer
     - Ports, from south to north or west to east
     - Position
     - Pitch
   * - west
     - Metal3
     - ``ref_clk_i``, beside the macro's north face
     - y 433.86
     -
   * - west
     - Metal3
     - ``ring_rst_ni``, ``core_rst_ni``, ``sample_rst_ni``; ``scan_out_o[7:0]``;
       ``scan_in_i[7:0]``; ``scan_mode_i``, ``scan_en_i``; ``ring_frame_o``,
       ``ring_data_o[7:0]``; ``ring_frame_i``, ``ring_data_i[7:0]``;
       ``ring_clk_i``
     - y 444.78 to 539.28
     - 2.10, one more between groups
   * - south
     - Metal2
     - ``rf_in_p``, ``rf_in_n``, below the macro's south pins
     - x 204.96 and 209.76
     -
   * - east
     - Metal3
     - ``trk_data_o[63:0]``; ``trk_valid_o``, ``trk_ready_i``, ``core_clk_o``
     - y 133.56 to 414.96
     - 4.20, one more between groups
   * - west, east
     - TopMetal2
     - ``VDD``, ``VSS`` (see Supplies)
     - y 68.78 to 1,768.78
     - 80, each net
   * - west, south
     - TopMetal2
     - ``VDDA``, ``VSSA`` (see Supplies)
     - at the macro
     -

The west-edge ports sit between the macro's halo (top at y 443.78) and the
partition row (bottom at y 544.32). The east-edge ports are centred on the
strip below the partitions.

.. list-table:: Keep-outs and blockages
   :header-rows: 1
   :widths: 22 30 22 26

   * - Region
     - Extent
     - Layers
     - Kept out
   * - front-end macro ``u_rf``, R0
     - 4.80, 3.78 to 424.80, 423.78
     - Metal1 to TopMetal1, open only in 1 um bands at its pins
     - every signal wire
   * - macro halo, north and east faces
     - to 444.80, 443.78
     - placement
     - cells
   * - analog corner
     - 0, 0 to 449.80, 133.78
     - TopMetal2
     - digital supply straps
   * - partitions ``u_corr0`` to ``u_corr3``, R0
     - 861.60 x 1,239.84 each, at x 30.72, 912.00, 1,793.28 and 2,674.56, y 544.32
     - Metal1 to TopMetal1 (the partition's abstract)
     - every top-level signal wire
   * - channels between partitions
     - three, 19.68 um wide, y 544.32 to 1,784.16
     - placement, Metal1 to TopMetal1
     - cells and signal wires

Above the macro, TopMetal2 carries the macro's own supply bars and the digital
straps that cross it north of the analog corner. The top routes signals on
Metal2 to TopMetal1 and carries its grid on TopMetal2 across the whole die, so
no layer is left for chip-level wiring over the block.

Partition
~~~~~~~~~

Every signal pin of the partition is on its south edge, on Metal4, 0.24 x 1.00 um,
1.92 um apart with 7.68 um between groups, in a row of 322.56 um
near the middle of the 861.60 um edge. The positions below are from the partition's
own lower left corner. At the top, each partition's south edge lies at
y 544.32.

.. list-table:: Partition pins, west to east
   :header-rows: 1
   :widths: 70 30

   * - Group
     - x
   * - ``ring_frame_i``, ``ring_data_i[7:0]``
     - 262.08 to 277.44
   * - ``scan_in_i[3:0]``
     - 285.12 to 290.88
   * - ``scan_mode_i``, ``scan_en_i``, ``part_id_i[1:0]``
     - 298.56 to 304.32
   * - ``ring_rst_ni``, ``ring_clk_i``
     - 312.00 to 313.92
   * - ``core_clk_i``, ``core_rst_ni``
     - 321.60 to 323.52
   * - ``bcast_valid_i``, ``bcast_round_i``, ``bcast_index_i[9:0]``,
       ``bcast_data_i[31:0]``, ``bcast_ready_o``
     - 331.20 to 415.68
   * - ``rec_valid_o``, ``rec_ready_i``, ``rec_data_o[63:0]``
     - 423.36 to 548.16
   * - ``scan_out_o[3:0]``
     - 555.84 to 561.60
   * - ``ring_frame_o``, ``ring_data_o[7:0]``
     - 569.28 to 584.64

The partition's supply pins are pieces of its TopMetal1 straps, 2.2 x 10 um,
where they pass under the top's TopMetal2 straps: 315 for VDD and 352 for VSS.

Supplies
--------

The top's grid ends in TopMetal2 straps 10 um wide, a VDD strap every 80 um
from y 68.78 and a VSS strap 20 um above each. VDD and VSS enter only at the
strap ends, where each strap meets the west or east die edge. Three strap
pairs have no west pin: the lowest pair starts east of the analog corner, and
the two pairs that continue the macro's VDD and VSS bars start at its east
face. These are fed from the east alone. The drop analysis takes every pin
as an ideal source, so the figures below hold only if the chip feeds every
pin.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 10 50 22 18

   * - Net
     - Feed points
     - Pin
     - Count
   * - ``VDD``
     - strap ends at the west and east edges, from y 68.78 every 80 um
     - TopMetal2, 2 x 10 um
     - 22 east, 19 west
   * - ``VSS``
     - strap ends at the west and east edges, from y 88.78 every 80 um
     - TopMetal2, 2 x 10 um
     - 22 east, 19 west
   * - ``VDDA``
     - west edge at the macro's two VDDA bars (y 18.78 and 98.78), south
       edge at x 414.80 over the macro's east end
     - TopMetal2, 5.8 x 10 um (west), 10 x 10 um (south)
     - 3
   * - ``VSSA``
     - west edge at the macro's two VSSA bars (y 38.78 and 118.78), south
       edge at x 434.80 in the halo east of the macro
     - TopMetal2, 5.8 x 10 um (west), 10 x 10 um (south)
     - 3

VDDA and VSSA are nets of their own, carried from their pins to the macro's
analog bars on 10 um TopMetal2 straps in the analog corner, which the digital
straps keep out of. The lowest digital straps, VDD at y 68.78 and VSS at
y 88.78, start at x 451.80, 12 um east of the VSSA feed on the south
edge. The macro's VDD and VSS bars join
digital straps along its east face, and each partition is fed where its
TopMetal1 pins lie under the top's TopMetal2 straps.

The static drop limit of 3% per rail is shared as 1.0% in the partition and
2.0% at the top, and the analog rails are held to the top's share. The top
takes 88% of the measured VDD drop and 89% of the VSS drop.

.. list-table:: Static IR drop (``make drop-split``, release 1.6 run)
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Both levels
     - Shares
   * - VDD
     - 0.041%
     - 0.292%
     - 0.333%
     - 1.0% and 2.0%
   * - VSS
     - 0.037%
     - 0.317%
     - 0.354%
     - 1.0% and 2.0%
   * - VDDA, at 15 mA
     -
     - 0.127%
     - 0.127%
     - 2.0%
   * - VSSA, at 15 mA
     -
     - 0.134%
     - 0.134%
     - 2.0%

The analog straps carry 1.50 mA per um of width at 15 mA against TopMetal2's
DC limit of 16 mA/um, with no via between any feed and the macro
(``make vdda-density``, release 1.6 run).

Clocks
------

.. list-table:: Clocks (sign-off, ``make clock-insertion`` and ``make handoff``, release 1.6 run)
   :header-rows: 1
   :widths: 13 27 10 22 28

   * - Clock
     - Source
     - Period
     - Reaches
     - Measured
   * - ``ref_clk``
     - port ``ref_clk_i``, straight to ``u_rf/ref_clk``
     - 97.75 ns
     - the macro's PLL only
     - no tree
   * - ``core_clk``
     - ``u_rf/core_clk`` on the macro's east face, through the test clock
       mux beside it
     - 8.145 ns
     - every flop and SRAM of both levels, and ``core_clk_o``
     - insertion at most 3.624 ns (slow) and 1.507 ns (fast), skew 0.495 and
       0.174 ns, against 5.1 and 0.8 ns; mean arrival at the top's registers
       3.296 ns (slow) and 1.376 ns (fast)
   * - ``sample_clk``
     - ``u_rf/sample_clk``, through its own test clock mux
     - 24.437 ns
     - the sample capture beside the macro
     - mean arrival at its registers 0.470 ns (slow) and 0.196 ns (fast) after the
       macro's pin
   * - ``ring_clk``
     - port ``ring_clk_i``
     - 40 ns
     - the top's ring node and the four partitions, and in shift every
       register
     - mean arrival at the top's registers 3.803 ns (slow) and 1.609 ns (fast)
       in ``func``; in ``shift``, where it reaches every register, 3.814 ns and
       1.590 ns

The insertion delay and skew are taken over all 6,986 core clock pins of both
levels, flat, from the macro's pin. The latest pin is
``u_sig_spec0.rd_data_o[22]$_DFF_P_/CLK`` (3.624 ns at the slow corner), and
the earliest is ``u_corr2/u_bank1.u_ram/A_CLK`` (3.130 ns). Inside each
partition the registers spread over 0.140 ns, and the partition's SRAMs are
clocked about 0.21 ns ahead of its registers on average. The top's registers
spread over 0.271 ns, and the four partition clock pins lie within 0.028 ns of
each other at the first cell inside.

The mean arrivals come from ``clock_arrivals.tsv`` of ``make handoff``: the
mean over the clock pins of the top's own flops and latches that the clock
reaches (the SRAMs, the front-end macro, the partitions and the clock gates
left out) of each pin's active-edge arrival from the clock's source, taken
midway between its early and late arrival with the 5% derates, on the top's
netlist with sign-off's parasitics and constraints. The file holds both modes
at the slow and fast corners. In ``func`` it has one row for each of
``core_clk``, ``sample_clk`` and ``ring_clk``. In ``shift`` it has one row,
for ``ring_clk``, which the test clock muxes then send to every register of
the top. Each mode's rows give the mean from which that mode's port budgets
count.

Tracking link
~~~~~~~~~~~~~

``core_clk_o`` is driven by a ``sg13g2_buf_1``, which a ``sg13g2_buf_8`` feeds from a core
clock tree net ahead of the link registers' leaves, so that the edge leaves the block
before the data that it clocks. Each link output is driven by a ``sg13g2_buf_1`` of its own,
and ``trk_ready_i`` passes two ``sg13g2_dlygate4sd3_1`` delay cells, one on each side of its
port buffer, to keep its hold.

The interface specification bounds the link against the rising edge of
``core_clk_o`` at the pins, and the top's constraints carry these bounds beside
the port budget of the link, so sign-off checks them at every corner in both
modes. ``make handoff`` writes the window that the receiver sees into
``link_window.tsv``, from a session a mode and corner on the top's netlist
and sign-off parasitics with the partition's views and the constraints as
sign-off reads them: 0.020 pF on every output, a ``sg13g2_buf_2`` driving
each input, the 5% derates, and the pessimism removal of the tree that the
link registers and ``core_clk_o`` share. Each window figure is the slack of a
setup or hold check at a bound plus that bound, so the edge carries its clock
uncertainty (0.05 ns for hold, 0.25 ns for setup), and each sets the late edge
against the early data or the reverse.

.. list-table:: Tracking link against the rising edge of ``core_clk_o`` at the pins (``make handoff``, release 1.6 run, ``func``)
   :header-rows: 1

   * - Figure
     - Bound
     - Slow
     - Fast
   * - ``core_clk_o`` after ``u_rf/core_clk``, early and late
     -
     - 1.911 to 2.112 ns
     - 0.806 to 0.891 ns
   * - clock pins of the link registers, early and late
     -
     - 3.104 to 3.521 ns
     - 1.298 to 1.479 ns
   * - ``trk_valid_o`` and ``trk_data_o`` change after the edge
     - at least 0.5 ns
     - 1.620 ns
     - 0.636 ns
   * - outputs stable before the next edge
     - at least 4.0 ns
     - 5.559 ns
     - 6.954 ns
   * - latest arrival of ``trk_ready_i`` after the edge that the top accepts
     - at least 4.0 ns
     - 6.568 ns
     - 7.354 ns
   * - ``trk_ready_i`` hold margin with no delay outside
     - at least 0 ns
     - +0.614 ns
     - +0.241 ns

A receiver that samples the link on the rising edge of ``core_clk_o``
therefore sees the outputs change no earlier than 0.636 ns after it, less the
skew that its own wiring adds between clock and data. A load above 0.020 pF
slows the clock and the data buffers alike. In ``shift``, ``core_clk_o``
carries ``ring_clk`` and the window is the same after the edge (0.636 ns at
the fast corner), with 40 ns between edges.

The top's shift-mode Liberty gives ``core_clk_o`` a combinational arc from
``ring_clk_i`` with the forwarded clock's delay, which ``write_timing_model``
leaves out. A Liberty cell cannot share a clock path between two arcs, and an
input timed against two clocks takes the larger of its two on-chip variation
corrections, so on the views the link's timing reads up to 0.40 ns worse on
hold and 0.38 ns worse on setup than on the netlist, both at ``trk_ready_i``
against ``core_clk_o`` (``port_timing.tsv``, ``shift``, release 1.6 run): its
hold there reads 0.216, 0.129 and 0.077 ns at the slow, typical and fast
corners against the netlist's 0.614, 0.377 and 0.241 ns. In ``func`` the core
clock starts inside the block at the front-end macro, and the models carry no
clock path to ``core_clk_o``. The hand-off compares the worst path of each
port, check and clock, so a model without the arc from ``ring_clk_i`` fails
at the link outputs' hold against ``core_clk_o``.

Resets and start-up
-------------------

Each domain has an asynchronous active-low reset port. A reset is asserted at
once and released through a two-stage synchronizer on its domain's clock, in
each level separately, so the chip needs to hold no reset in a fixed relation
to any clock. The top passes its raw core reset (the port combined with the
PLL lock) and its raw ring reset to the partitions, which synchronize them
again. A low ``pll_lock`` asserts the core and sample resets, because the
macro stops both clocks while it is unlocked.

Start-up runs in this order:

#. Hold all three resets low with ``ring_clk_i`` and ``ref_clk_i`` running.
#. Release ``ring_rst_ni``. The first packet accepted is one whose byte 0
   arrives on the third rising edge of ``ring_clk_i`` after the release or
   later.
#. Write ``pll_cfg`` and ``pll_en`` in the top node's ``PLL`` register. The
   macro starts ``core_clk`` and ``sample_clk`` once locked (the simulation
   model after 10 us), and ``STATUS`` bit 0 shows the synchronized lock.
#. Release ``core_rst_ni`` and ``sample_rst_ni``. They may also be released
   earlier, since the domains stay in reset until lock.
#. Load the twiddle RAMs (the top at target 4, the four partitions at once at
   target 5), write the seed and the offsets, clear ``CORE_RESET`` in every
   node, then write ``START``.

Writes to core registers that arrive before lock, or while a transfer is
pending, are dropped and counted, as the interface specification states in
its section on the ring.

.. list-table:: Resets (interface specification, section Resets)
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Asserted alone
   * - ``ring_rst_ni``
     - 120 ns (3 ring cycles)
     - Clears the ring registers, ``pll_en`` among them. The PLL then loses
       lock, which holds the core and sample domains in reset until software
       enables the PLL again and lock returns.
   * - ``core_rst_ni``
     - 120 ns (3 ring cycles)
     - Resets the core domain at both levels. The search stops, records not yet
       transferred are lost, and the core's copies of the seed, offsets and
       commands return to 0. ``CORE_RESET`` is set in every node and refuses
       the next start until software has written the settings and cleared it.
       A loss of lock does the same.
   * - ``sample_rst_ni``
     - 75 ns (3 sample cycles)
     - Discards the capture in progress, so that slot produces no records.
       Which resets near the end of a capture discard it, and when captures
       resume, the interface specification states in section Resets, row
       ``sample_rst_ni``.

Scan
----

The top has eight chains of muxed scan flops, shifted by ``ring_clk_i`` at
25 MHz. With ``scan_mode_i`` high, both test clock muxes beside the macro
select ``ring_clk_i``, every reset comes straight from its port, every SRAM is
disabled and the top node holds ``pll_en`` low. ``scan_en_i`` high shifts and
low captures. Both controls are static in each mode and 0 in functional
operation. A chain that crosses from one clock tree to another does so through
a lockup latch, which adds no shift cycle.

.. list-table:: Scan chains (release 1.6 run)
   :header-rows: 1
   :widths: 10 20 14 56

   * - Chain
     - Ports
     - Length
     - Contents
   * - 0 to 3
     - ``scan_in_i[3:0]``, ``scan_out_o[3:0]``
     - 484, 484, 483, 484
     - the top's own flops, with 2, 1, 0 and 0 lockup latches
   * - 4 to 7
     - ``scan_in_i[7:4]``, ``scan_out_o[7:4]``
     - 1,521 each
     - chain ``4 + p`` passes the four chains of ``u_corr<p>`` in series
       (380 flops each) with lockup latches between them, and
       ends on one top flop beside the partition, which drives the port

A full load takes 1,521 shift cycles, 60.84 us. The scan shift simulation of
the routed netlists (``make corr-scan-sim top-scan-sim``, release 1.6 run) shifted a
256-bit pattern through every chain and out after exactly its length.
Leaving scan mode requires all three resets, PLL lock and a reload of the
twiddle RAMs.

Spare cells
-----------

Both levels carry groups of spare cells for changes in the metal layers
alone. Each group holds two ``sg13g2_sdfrbpq_1`` (the scan chains' flop), two
each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``
and ``sg13g2_buf_4``, and four ``sg13g2_tielo`` that hold its 32 inputs low,
eight each. No spare output drives a net, and no spare is on a scan chain or a
clock tree. The grid and its keep-outs are described in the implementation
plan, section Spare cells.

.. list-table:: Spare cells (``make spares``, release 1.6 run)
   :header-rows: 1
   :widths: 16 12 12 14 22 24

   * - Level
     - Groups
     - Cells
     - Area
     - Share of the other standard cells' area
     - Farthest logic cell from a group
   * - ``acq_corr``
     - 32
     - 544
     - 8,361 um2
     - 3.10% of 269,458 um2
     - 99.3 um
   * - ``acq_engine``
     - 57
     - 969
     - 14,893 um2
     - 4.63% of 321,454 um2
     - 122.9 um (``wire14566``, a repeater of the global route's repair;
       one more cell lies beyond 100 um)

The groups take 1.20% of the partition's core outside its SRAMs and 1.30% of
the top's core outside the partition row and the macros. No spare is used;
416 spares of the partition and 741 of the top are free, ties aside.

``make handoff`` lists every spare in ``acq_corr/acq_corr_spares.tsv`` and
``acq_engine/acq_engine_spares.tsv``: instance, master, lower left corner in
um in the level's own coordinates, orientation, whether it is free (every
input on its group's ties, its output open), used or a tie, and the nets on
its pins. The partition's spares lie inside its hard macro, so each of
``u_corr0`` to ``u_corr3`` holds the same groups at the same offsets from its
origin, and a change to one copy is made in all four. In the databases the
spares are locked in place, and those still free are marked do-not-touch. A change cuts the tie
connection of each input that it uses and routes the new net to it, and the
group's ties keep every other input low.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the top's
registers, not from the clock pin. The tracking link is bounded against
``core_clk_o`` as well (see Tracking link).

.. list-table:: Top-level port budgets
   :header-rows: 1
   :widths: 32 14 22 32

   * - Ports
     - Clock
     - Outside, max and min
     - Mean clock arrival at the top's registers (``clock_arrivals.tsv``)
   * - ``ring_data_i``, ``ring_frame_i``, ``ring_data_o``, ``ring_frame_o``
       in ``func``
     - ``ring_clk``
     - 18.0 and 0.0 ns
     - 3.803 ns (slow), 1.609 ns (fast) after ``ring_clk_i``
   * - ``scan_in_i``, ``scan_out_o`` in ``shift``
     - ``ring_clk``
     - 18.0 and 0.0 ns
     - 3.814 ns (slow), 1.590 ns (fast) after ``ring_clk_i``
       (``clock_arrivals.tsv``, release 1.6 run)
   * - ``trk_valid_o``, ``trk_data_o``, ``trk_ready_i``, and the scan ports
       in ``func``
     - ``core_clk``
     - 4.0 and 0.0 ns
     - 3.296 ns (slow), 1.376 ns (fast) after ``u_rf/core_clk``
   * - ``core_rst_ni``, ``sample_rst_ni``, ``ring_rst_ni``
     - none
     - release within 8.0 ns
     - the bound counts each register's clock latency

In ``shift`` the ring ports and the tracking link keep the budgets above but
count from the shift-mode mean of ``ring_clk``, as the scan ports do.

In the release 1.6 run the worst setup slack in sign-off is +0.111 ns (func,
slow, ``u_corr3/scan_out_o[3]`` to
``u_bcast.g_branch[3].branch_index_q[1]$_DFF_P_/SCD``) and the worst hold slack
+0.069 ns (func and shift, fast, ``u_node.twiddle_addr_q[2]$_DFFE_PN0P_/Q`` to
``u_node.u_cdc.word_o[44]$_DFFE_PP_/SCD``). At the ports, the worst output
setup slack is +0.179 ns, at ``scan_out_o[3]`` in ``func``, where a functional
register drives a port that no tester reads.

The partition's ports are budgeted at 4.0 ns on each side of the boundary
(18 ns for the ring, and for scan in ``shift``), both sides registered. Its
Liberty views do not hold the budgets. They hold what the routed partition
uses, as a setup and hold check at each input and a clock-to-output arc at
each output, stated against the partition's clock pin with its own clock tree
inside. In the release 1.1 run's slow view, for example, the latest broadcast
input must reach its pin 0.235 ns before the clock edge at ``core_clk_i``,
although ``core_clk_i`` reaches the partition's registers only 1.335 to 1.481 ns after the pin
(``make clock-insertion``). The top is timed on these arcs, so a top path may use
more than its 4.0 ns share where the partition uses less than its own. The
shares bind only when one level is closed again without the other.

The views are written in the constraint mode ``view``, with ``scan_mode_i``
and ``scan_en_i`` free, because the top reads one view per corner in both of
its modes. Each view therefore holds the arcs of both modes, the reset bypass
of ``shift`` among them. The reset bound, ``set_max_delay 8.0`` from the reset
ports, counts the capture clock's latency at both levels, so that the views'
reset checks, which keep the partition's latency inside, are compared with
flat timing on the same terms.

.. list-table:: Partition interfaces on the views and flat (``make boundary-compare``, release 1.6 run)
   :header-rows: 1

   * - Interface
     - Setup, func, slow: views, flat
     - Hold, func, fast: views, flat
   * - broadcast
     - +5.096, +5.111 ns
     - +0.259, +0.250 ns
   * - record
     - +1.510, +1.524 ns
     - +0.187, +0.179 ns
   * - ring
     - +33.459, +33.476 ns
     - +0.154, +0.217 ns
   * - scan
     - +0.111, +0.128 ns
     - +0.262, +0.254 ns
   * - reset
     - +2.208, +2.743 ns (shift, slow: +4.592, +4.664 ns)
     - no path

The views' input checks also carry the partition's on-chip variation, which
``write_timing_model`` leaves out, and a pin slew of 0.40 ns at the slow
corner on their setup side, so they are the more pessimistic on hold by up to
63 ps.

Timing on estimated views
-------------------------

The front-end macro's LEF, Liberty and simulation model are written by
``views/rf_frontend/make_views.py`` from the stated figures, so every path
through the macro rests on an estimate. The Liberty puts the samples 1.0,
1.5 and 2.0 ns after ``sample_clk`` at the fast, typical and slow corners with
0.15 ns of transition, and ``pll_lock`` as far after ``ref_clk``. The clock
outputs ``core_clk`` and ``sample_clk`` have no arc and no transition, so both
trees start from an ideal edge at the macro's pins and the PLL's own delay
from ``ref_clk_i`` is counted nowhere. OpenSTA warns (STA-1214) that the
sample arcs are timing groups of an output pin, but it reads them, and the
capture paths carry the 2.0 ns.

In the link sessions of ``make handoff`` (``link_window.tsv``), the sample
capture registers keep +22.149 ns of setup at the slow corner and +0.814 ns
of hold at the fast corner against the stated delays, so the real macro may
present its samples up to about 0.8 ns earlier than 1.0 ns and about 22 ns
later than 2.0 ns.
A slower edge at the real clock pins adds to the insertion delay, which has
1.476 ns left below its limit, and it shifts every sink of the tree alike.
The ``pll_lock`` path is bounded to 8.0 ns as a crossing.

All three SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``,
``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``)
have slow, typical and fast Liberty views in the kit, so no figure here rests
on a typical-only SRAM model. Their fast view is characterized at -55 C
against the standard cells' -40 C, and it is read at the fast corner as it
is.

At the top, the partitions are timed on their abstract Liberty views. On every
interface the views are 13 to 17 ps more pessimistic than flat timing on setup,
and at most 9 ps faster on hold (``make boundary-compare``, release 1.6
run).

Open items
----------

* The tracking link's window at ``core_clk_o`` is checked by sign-off at
  every corner, against the bounds of the interface specification. The
  outputs change 0.636 ns after ``core_clk_o`` at the fast corner and 1.620 ns
  at the slow corner, against the 0.5 ns that the tracking channels need. The
  bounds themselves must still be agreed with the tracking channels.
* The core clock skew over both levels is 0.495 ns against 0.8 ns, 305 ps of
  margin (release 1.6 run). The top's registers spread over 0.271 ns against
  the aim of 0.25 ns; the partition clock pins lie within 28 ps (aim 30 ps).
  The tree has no single trunk to the middle of the strip, as the
  implementation plan describes under RTL freeze.
* The top's timing models in the hand-off hold only the ring, reset and
  shift-mode port timing, since the core clock starts inside the level at the
  front-end macro; 900 of 3,792 port rows, compared per port, check and
  clock, are listed as not representable.
