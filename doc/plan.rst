Implementation plan
===================

The engine searches code phase and Doppler for the GPS P-code by FFT
correlation. A window of 1,024 averaged samples and a 256-chip P-code
reference, zero-padded to 1,024 points, are transformed once at the top. Both
spectra are then sent twice to four correlator partitions. In each of these two
rounds a partition takes one 20 kHz Doppler bin, multiplies the signal
spectrum by the shifted conjugate reference, transforms back, and reports the
two strongest of 512 lags with the power sum. One dwell therefore searches
eight bins over 256 chips of code phase at two samples per chip. Five bins
already cover the orbital Doppler of +/-50 kHz, so software can centre the
other three on a predicted Doppler.

The implementation is in IHP SG13G2 with the kit's standard cells and SRAMs.
Synthesis uses OpenROAD-flow-scripts, and every later stage is the project's
own Tcl. Ports, registers, arithmetic and records are specified in the
interface specification (``doc/interface.rst``).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
     - Cells
   * - Top
     - ``acq_engine``
     - one
     - 7
     - 12,615 (estimate 15,000) and the RF macro
   * - Correlator partition
     - ``acq_corr``
     - ``u_corr0`` to ``u_corr3``
     - 3 each
     - 16,382 (estimate 14,000)
   * - RF front-end
     - ``rf_frontend``
     - ``u_rf``
     -
     - black box, 420 x 420 um

The partition is hardened once and placed four times. Its ring address and
record number come from the strap ``part_id_i``, so the four copies share one
netlist and one layout.

The sizing parameter ``DATA_WIDTH`` is the butterfly data width. It is
accepted from 14 to 16 bits and set in ``acq_pkg``. The first syntheses gave the
partition 17,921, 17,427 and 16,556 cells without buffers at 16, 15 and 14
bits, against an estimate of 14,000, while the top stayed near 12,000 against
15,000 at every width. The width is therefore 14, which brings the four
partitions and the top nearest the estimates together. The counts are
recorded in ``runs/sizing.rst``.

Size
~~~~

At 14 bits the frozen RTL synthesizes to 16,382 cells in the partition and
12,615 at the top, SRAMs and macros not counted. These are the syntheses of
the partition's third layout and of top run 9. The floorplan stage removes
the mapper's buffers, and sign-off counts neither them nor tie cells, which
leaves 15,382 and 11,679. Both levels are kept as synthesized, with no cell
added or removed to approach the estimates.

.. list-table:: Cells against the estimates
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Without buffers and ties
     - Difference, without buffers and ties
   * - partition
     - 14,000
     - 16,382
     - 15,382
     - +9.9%
   * - top
     - 15,000
     - 12,615
     - 11,679
     - -22.1%
   * - four partitions and the top
     - about 71,000
     - 78,143
     - 73,207
     - +3.1%

The last row's 73,207 is sign-off's ``all_levels_cells`` of top run 9.

The estimates were set per level, with the top the larger, and gave no split
by unit. Both levels hold the same butterfly, two 16 x 16 product sums with
the sum, difference and scaling behind them, and it comes to about 6,200 cells
at the partition and 6,500 at the top. The partition carries three product
sums more, two in the conjugate product of its input stage and one in the
squarer of its lag search, and these two units alone hold 8,261 cells, half
of the partition. Apart from its transform, the top holds state and moves data,
and no unit of it reaches 1,400 cells. The partition is therefore above its
estimate because of the arithmetic that only it carries, and the top below
its estimate because its own units are small.

.. list-table:: Cells by unit, flat synthesis at 14 bits
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Partition
     - Top
   * - butterfly (``u_engine.u_butterfly``, ``u_fft.u_butterfly``)
     - 6,206
     - 6,539
   * - transform control and addresses
     - 426
     - 413
   * - conjugate product (``u_ingest``)
     - 4,998
     -
   * - squarer, peaks and power sum (``u_search``)
     - 3,263
     -
   * - P-code generator (``u_pcode``)
     -
     - 1,041
   * - ring node (``u_ring_node``, ``u_node``)
     - 739
     - 1,344
   * - round control, settings, sequencing, broadcast, record forwarding and
       spectrum ports
     - 233
     - 2,341
   * - sample capture (``u_sample``)
     -
     - 148
   * - SRAM wrappers and their output registers
     - 102
     - 227
   * - reset synchronizers, lockup latches and the level's own registers
     - 59
     - 32
   * - logic that feeds the registers of several units
     - 110
     - 391
   * - logic that feeds only ports, and tie cells
     - 246
     - 139
   * - total
     - 16,382
     - 12,615

Each register is counted in the unit that holds it, and each other cell in
the unit whose registers it feeds. The counts include the mapper's buffers. A
synthesis that keeps every module apart gives 20,714 and 15,165 cells, since
nothing is then optimized across module boundaries, with the units in the
same order.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - ``u_rf/core_clk`` through the test clock mux
     - 8.145 ns
     - everything but the rows below
   * - ``sample_clk``
     - ``u_rf/sample_clk`` through the test clock mux
     - 24.437 ns
     - sample registers, averaging, source side of the sample crossing
   * - ``ring_clk``
     - port ``ring_clk_i``
     - 40 ns
     - ring nodes at the top and in each partition
   * - ``ref_clk``
     - port ``ref_clk_i``
     - 97.75 ns
     - the macro's PLL input only

Constraint periods are rounded down, so 8.145 ns stands for 8.14598 ns. The
three register clocks are asynchronous to each other for timing. The PLL
derives the core and sample clocks from the reference, so their phase is fixed
while it stays locked, which keeps the averaged samples at exactly one every
six core cycles.

In the functional mode ``func`` both test inputs are 0. In the shift mode
``shift`` both are 1, the two test clock muxes beside the macro select
``ring_clk_i``, and ``ring_clk`` is the only clock at the top. A partition in
``shift`` sees ``core_clk`` and ``ring_clk`` at 40 ns.

Processing
----------

Dwell schedule
~~~~~~~~~~~~~~

The top runs one dwell per slot of 16,608 core cycles. The phases follow one
another without idle cycles, because they share the two FFT banks.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - Derivation
   * - Capture
     - 6,144
     - 1,024 averaged samples at one every six cycles
   * - Signal transform
     - 5,180
     - 10 stages of 512 butterflies and a 6-cycle drain
   * - Reference transform
     - 5,174
     - a 512-cycle load of stage 0, then 9 stages of 518
   * - Pipeline ends
     - about 20
     - crossing, capture write and engine start latencies
   * - Total
     - about 16,520
     - within the slot

The slot is the smallest whole number of chips (12 core cycles) that holds the
dwell with a margin of about 0.5%, which gives 1,384 chips. The rounds
therefore start every 8,304 cycles on average, against the limit of 8,400.
Fixing the slot, rather than starting each capture when the last transform
ends, ties every capture to a known code phase, so the reference of slot
``d`` is simply the code 1,384 ``d`` chips after the seed.

A round takes about 7,250 cycles in a partition: 1,024 reference words and
1,024 signal words, a product pipeline of a few cycles, 5,180 cycles of
correlation transform, and the record a few cycles after the last stage.
Round 1 of a dwell starts when its spectra are complete, and round 2 when the
partitions are ready again, about 7,260 cycles later. The second round has read
the signal spectrum about 9,310 cycles after the first round's start, while the
next dwell's signal transform writes that pair no earlier than 10,806 cycles
after its capture started, which is the same moment. The reference pair is
rewritten about 16,000 cycles later. The top still checks both conditions
before its last stage, so a stall of the tracking link can only delay a dwell,
never corrupt one.

Butterfly pipeline
~~~~~~~~~~~~~~~~~~

Both levels use one engine, with point ``n`` in bank ``parity(n)`` at address
``n >> 1``. The two points of any radix-2 butterfly differ in one bit, so they
always lie in different banks. Port A of each bank reads and port B writes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Butterfly stage
   * - 0
     - read addresses into both banks and the twiddle RAM
   * - 1
     - bank and twiddle words registered at the RAM pins
   * - 2
     - operand swap by bank parity, quarter-wave twiddle fold
   * - 3
     - 16 x 16 multiply, partial products to carry-save form
   * - 4
     - multiply sums and rounding
   * - 5
     - sum and difference, scaling, saturation, write swap at the RAM pins
   * - 6
     - write through port B

Read to write is six cycles, and each stage drains for six cycles before the
next stage reads, so no word is read while it is still in the pipeline. Within
a stage every position is read once and written six cycles later, so a read and
a write never meet on one address, which the 2P macro would not resolve. An
assertion in the bank wrapper checks this in every simulation.

The arithmetic, the scaling of each transform and the product shift are
specified in the interface specification. They were derived for noise-limited
input at the chosen width of 14 bits. The signal spectrum of 5-bit averaged
samples cannot exceed 23,170 before scaling, so the signal transform halves in
its last two stages and stays below 5,793. The reference spectrum of +/-8 chips
cannot exceed 4,096 and does not scale. The correlation transform halves in
every second stage, which holds noise at about 620 LSB in each part from the
product to the last stage, twelve standard deviations below saturation.

Broadcast
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Broadcast stage
   * - 0
     - spectrum RAM read
   * - 1
     - word registered at the RAM pins
   * - 2
     - spectrum select and fan-out register at the middle of the top strip
   * - 3
     - one branch register per partition, at that partition's pins
   * - 4
     - partition input register

The read-to-input latency is four cycles, the limit. The 44-bit word goes from
the fan-out register to four branch registers, one below each partition, which
carry it the last 0.5 to 1.4 mm. Each of these segments has a full cycle.

Clocks and resets
-----------------

Clock trees
~~~~~~~~~~~

The core clock leaves the macro's east face and passes the test clock mux
beside the pin. The mux drives two trees, both made by the tree builder. The
register tree clocks the top's flops, latches and SRAMs, and a second tree from
a root buffer beside the mux clocks the four partition pins. The root nets of
both trees carry the tree builder's non-default rule of double spacing, 0.42 um
at the default width of 0.20 um on Metal2 to Metal5.

.. list-table:: Core clock at the slow corner, flat, release 1.1 run (``make clock-insertion``)
   :header-rows: 1

   * - Pins
     - Arrival (ns)
   * - partition clock pins (first cell inside)
     - 2.089 to 2.123
   * - partition registers
     - 3.424 to 3.604
   * - partition SRAMs
     - 3.161 to 3.326
   * - top registers
     - 3.349 to 3.567
   * - top SRAMs
     - 3.272 to 3.542
   * - skew over every flop and SRAM pin, limit 0.8
     - 0.443
   * - insertion delay, limit 5.1
     - 3.604

The kit's fanout limit of 8 holds on clock nets too, so each tree clusters at
most 8 registers within 60 um and repeats its branches every 100 um. The skew
limit of 0.8 ns includes the SRAMs' early clocks, so each level's registers
should spread over no more than 0.25 ns, which leaves 0.15 ns of the limit
unused.

Inside a partition the clock gates hang on the free tree at the tap whose
arrival, measured with the gate's own subtree below it, brings the gated
registers closest to the free tree's mean. Registers that the tree builder
hangs one level above the leaves get a leaf buffer of their own.

At the top, the tree builder leaves some clusters with one member a few
hundred microns away, and a leaf grows where it takes an SRAM clock pin. A
register on a tree net over 300 um long is moved to a new leaf buffer beside
it, which hangs on the net that drives the long leaf, so that it keeps the
depth of the registers around it. The last branch level spans up to 1 mm, and
its far leaves arrive about 0.12 ns after its near ones once routed, which the
estimate before routing does not show. On the routed wires, each leaf whose
registers lead the top's mean by more than 0.06 ns gets a delay buffer ahead
of its own buffer. On a leaf that also clocks an SRAM, the delay buffer drives
the leaf's other sinks instead, so that the SRAM keeps the early clock that
its input hold needs and the leaf buffer stays the common point of the SRAM
and its read registers.

The register tree is delayed at its root by buffers beside the mux, so that
the partitions' latest registers and the top's mean arrive together. The
partition tree ends in two buffers that each drive two partition pins. Every
partition clock pin has a ``sg13g2_buf_8`` beside it, so that the partition
sees the sharp edge that its abstract assumes, and each end buffer stands
midway between its two pins. Routing still leaves one half of the branch
about 70 ps behind the other, so the first closing stage sizes the end buffers
and the pins' delay buffers on sign-off's slow extraction until the four pins
are closest together.

The slow-corner clock-to-output of the SRAMs is 6.56 ns for the 2P 512x32,
6.38 ns for the 1P 512x32 and 5.13 ns for the 1P 256x32. With the 5% derate,
250 ps of uncertainty and a scan flop's setup of 0.34 ns, a 2P read leaves about
0.6 ns, so every SRAM output is registered at its pins with no logic in front.
Those registers and their SRAM share one clock buffer above the leaves, which
is the common point for pessimism removal. The SRAM inputs need up to 1.03 ns
of hold at the slow corner (``DIN``) against a register's 0.34 ns
clock-to-output. Each SRAM is clocked up to 0.4 ns before the registers around
it, and delay cells take the rest, about 300 in a partition and 600 at the top.

Resets
~~~~~~

Each domain has an asynchronous active-low reset port. A reset is asserted at
once and released through a two-stage synchronizer on the domain's clock, in
each level separately, so recovery paths stay inside one level. The top passes
its raw core reset (the port and the PLL lock) and its raw ring reset to the
partitions, which synchronize them again. In ``shift`` each domain's reset
comes straight from its port. The effects and minimum lengths are in the
interface specification.

Each end of a crossing takes the other domain's reset through a two-stage
synchronizer of its own clock (``link_reset_sync``), and its own domain's reset
at once. Every register that the crossing's state enables, and that the
crossing's reset does not clear (the ring copies of the settings, ``DROPPED``,
``TWIDDLE_ADDR``, the core's settings), then changes only on a clock edge. The
registers that drive a twiddle RAM have no reset, so that no reset moves its
pins between edges, and a twiddle write is decided on one edge and loaded on
the next. The core end registers its valid pulse, as the ring end registers
its done pulse, so that a toggle left behind by the other domain's reset is
cleared one edge before it could take effect. The held words of the ring and
sample crossings have no reset, so a word whose toggle is still on its way
keeps its value until the receiving end has taken it or its own copy of the
reset has arrived. The sample link counts as up
from the first averaged sample after a sample reset, so a capture never starts
ahead of the new pairing.

The minimum length of each reset is three cycles of the slowest clock among
the domains that it clears. A core reset also clears the ring end of every
ring-to-core crossing, so its minimum is counted in ring cycles.

Floorplan
---------

The outline is 2:1 with the long side east to west. The four partitions
stand in one row along the north edge, separated by plain channels of at most
30 um that carry no cells and no signals. Below them a strip about 0.55 mm
tall holds all of the top's own logic and SRAMs, so each partition faces the
top with its south edge, where all of its pins sit near the middle.

The RF macro holds the southwest corner with a 20 um halo, its pins on the north
and east faces. The ring and test ports sit on the west edge between the
macro's halo and the partition row, and the tracking link sits on the east edge
of the strip with the record forwarding behind it.

Along the strip's south edge, from the macro eastward, stand the reference
spectrum pair, FFT bank 0, the FFT twiddle RAM, FFT bank 1 and the signal
spectrum pair. Every SRAM has its pin edge facing north into the logic, and no
SRAM is rotated at the top. Each spectrum pair is stacked in one 417 um column,
the lower RAM mirrored so that both pin edges face a register channel of about
50 um between them.

.. list-table:: SRAM row at the top
   :header-rows: 1

   * - Group
     - Width (um)
     - Height (um)
   * - reference spectrum pair, stacked
     - 417
     - 433 with the channel
   * - FFT bank 0 (2P 512x32)
     - 685
     - 220
   * - FFT twiddle (1P 256x32)
     - 417
     - 119
   * - FFT bank 1
     - 685
     - 220
   * - signal spectrum pair, stacked
     - 417
     - 433
   * - row with four 40 um gaps
     - 2,781
     -

Inside a partition the two banks stand rotated along the west and east edges
with their pins facing the datapath in the middle, the twiddle RAM sits at the
north edge, and the port registers at the south edge.

The first estimate, at 54% in the partitions and 52% at the top, is a core of
about 3.81 x 1.905 mm with partitions of about 0.92 x 1.33 mm. Utilization in
a partition is its cells and SRAMs over its core. At the top it is the top's
own cells, SRAMs and macro over the core outside the partitions and their
channels, which differs from the sign-off tool's figure because that counts the
partitions as macros.

The outline was recomputed from the synthesis at 14 bits. The partition's
cells (215,451 um2 without the mapper's buffers) and SRAMs (350,789 um2) at
54% give a core of 852.0 x 1232.3 um and a die of 861.6 x 1239.8 um. Four
partitions with three channels of 19.68 um and the end gaps that carry the
supply straps form a row of 3,505.4 um. The top's own area of 1,036,290 um2 at
52% then sets the strip below the row, for a core of 3,560.6 x 1,780.4 um and a
die of 3,570.2 x 1,787.9 um, 2.0:1. Scan replacement, tie cells and repair
buffers raise utilization by about three points at placement, to 56.9% in the
partition and 55.2% at the top. The channels are narrower than the 30 um limit
because wider ones left the top below its utilization target.

RTL freeze
----------

The RTL of both levels is frozen at commit ``3aa4fa6``, the commit that moved
the lockup latches between each partition's chains into the top's RTL. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and that reason goes in its commit message.

Measured at freeze, on the databases with the macros placed (``make
utilization``, which reads ``2_2_macros.odb`` of each level), utilization is
53.9% in the partition against the 54% target and 52.7% at the top against
52%. After scan, the clock trees, repair and fill the routed layouts of the
first sign-off runs read 58.7% and 58.4% by the same count. The outline that these
targets give, 2:1 with the long side east to west, is:

.. list-table:: Outline
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - partition ``acq_corr``
     - 861.6 x 1,239.8
     - 852.0 x 1,232.3
   * - top ``acq_engine``
     - 3,567.4 x 1,787.9
     - 3,557.8 x 1,780.4

The top's die is 2.9 um narrower than the 3,570.2 um computed above, since the
floorplan rounded the core of the netlist at RTL freeze to the rows' site
grid. The floorplan keeps that core width for later netlists, since the die is
fixed at freeze and the specification's die limit leaves no site to spare. The top's die aspect ratio is
2.0:1.

The core clock has no single buffered trunk from the mux to the middle of the
strip, as an earlier plan had it. The two trees meet the limits on insertion
delay and skew with margin once balanced as described under Clock trees,
while a trunk of the project's own would have put the balancing of the top's
leaf trees against the partitions into hand-placed buffers. The parts of
release 1.0's skew and their fixes are recorded in ``runs/release_1_1.rst``.

Power
-----

Partitions route signals on Metal1 to Metal5, with their grid on Metal5 and
TopMetal1 and their supply pins on TopMetal1. The rotated banks' Metal4 supply
pins run east to west, so the partition's TopMetal1 straps reach them through
via stacks. The top routes signals up to TopMetal1 and carries power on
TopMetal2, which reaches each partition's TopMetal1 pins and crosses the top's
SRAM pins through Metal5 straps. VDD and VSS enter at the west and east ends of
the TopMetal2 straps, which are the sources of the drop analysis.

A partition's supply pins are the pieces of its TopMetal1 straps under the
top's TopMetal2 straps, 2.2 x 10 um every 80 um, so that the partition's own
drop run is fed where the top feeds it. The partition's settings give the
crossings' heights above its south edge, and the top's grid stage stops if a
pin of any partition lies under no TopMetal2 strap of its net.

The macro's VDD and VSS pins join digital TopMetal2 straps along its north and
east edges. Its VDDA and VSSA pins are fed by their own TopMetal2 straps from
feed points on the south and west edges at the macro, so analog and digital
straps never meet. Nothing routes over the macro below TopMetal2.

.. list-table:: Drop budget
   :header-rows: 1

   * - Rail
     - Share
     - Reason
   * - VDD, VSS in a partition
     - 1.0%
     - the partition's grid adds to the top's
   * - VDD, VSS at the top
     - 2.0%
     - the remainder of 3%
   * - VDDA, VSSA
     - 2.0%
     - held to the top's share

The VDDA straps carry 15 mA. TopMetal2 allows 16 mA per um of width and a
TopVia2 cut 10 mA, so a strap of 10 um and arrays of at least four cuts leave a
margin of ten on width and more than two on vias.

Port budgets
------------

The partition's ports are budgeted at 4.0 ns on each side of the boundary,
since both sides are registered. At the top the ring and scan ports have 18 ns
and the tracking link 4.0 ns, counted from the mean clock arrival at the port
registers. Flat timing across both levels with extracted parasitics is a
script of the project's own, in both modes at the slow and fast corners.

The 18 ns of the scan ports hold in ``shift``, where the tester drives and
reads the chains on the ring clock. In ``func`` the scan outputs carry
functional registers and the scan inputs reach only scan data pins that
``scan_en_i`` deselects, so no tester reads them, but the scan flops still time
their scan inputs. The scan ports then take the tracking link's 4.0 ns, the
project's own figure, because 18 ns does not fit in the core period. A bound is
kept so that every port has one in every mode.

Each chain through a partition ends on a top core flop beside the partition's
scan output, 90 to 182 um from its pin, which then drives the port on the west
edge. The partition's last flop is clocked after the partition's insertion
delay, about 0.3 ns after the top's flops, and in the seventh and eighth tops
it drove the 3.3 mm from ``u_corr3`` to the port itself, which left that path
84 ps short of the 4.0 ns in ``func`` at the slow corner.

Every partition port has a buffer of its own beside the pin. An output's
buffer is the only load of the register or gate that drives it, apart from one
buffer that takes the internal loads, and an input's first buffer is the only
load of its pin. The abstract's arcs then describe the port alone, and the top
sees the same clock-to-output as the flat netlist. ``make corr-ports`` checks
this on the routed partition.

Design rules
------------

Every stage repairs to two limits on the largest transition at any corner,
which the constraints of both levels state and sign-off checks with its own
extraction.

.. list-table:: Transition limits
   :header-rows: 1
   :widths: 20 14 66

   * - Nets
     - Limit
     - Reason
   * - Data
     - 0.8 ns
     - A tenth of the 8.146 ns core period. The cells' delay tables end at
       2.507 ns with their last knots at 0.641 and 1.263 ns, and the setup
       tables have a knot only at 0.516 ns between 0.019 and 1.263 ns, so a
       slower edge is read from a coarse interpolation. A slow edge also spends
       longer near the switching threshold, where coupling from a neighbour
       shifts its delay and can make a glitch.
   * - Clock
     - 0.4 ns
     - A twentieth of the period. The register's clock-to-output and setup
       then stay on the first table intervals, and the tree's skew moves little
       between corners.

The Liberty limit of 2.507 ns was the only limit before release 1.2. The
partition's worst setup path then ended in a ``u_ingest`` carry chain whose last
gates, ``sg13g2_nand4_1`` and ``sg13g2_nor3_1``, drove 74 and 86 fF with edges of
0.8 and 1.1 ns at the slow corner, and no stage sized them up, because no limit
was broken. Placement repairs with a 20% margin on the slew limit, global
routing with 25% in the partition and 20% at the top. A last slew stage at
each level then reads the extracted wires of the slow corner twice, before and
after its own reroute, and resizes the driver or adds a buffer on every net
still over 0.72 ns, or over 0.5 ns at an SRAM pin, whose Liberty limit is
0.595 ns. Placement's and routing's repair judge a wire by their own
estimate, which reads many slow edges well under the extraction.

Clock edges are held to 0.4 ns at every pin of the trees, and sign-off also
holds register clock pins to 150 ps at the typical corner. After the top's
closing stages, a last stage times the typical corner on the extracted wires
and gives every net that brings a register clock pin over 140 ps the next
stronger buffer as its driver. The partition's tree meets the 150 ps with
room and has no such stage.

Hold is repaired at both corners at which it can bind. The stages before
routing load the slow and fast corners together, and the top's ECO rounds and
closing stages, which work one corner a session on sign-off's extraction,
repair setup and then hold in the slow session and hold in the fast one. No
stage repairs timing at the typical corner, whose delays lie between the other
two.

Antennas follow the technology LEF's limit of 200 on the cumulative metal
ratio without a diode. A partition's abstract gives no antenna areas, so the
router's own antenna check cannot judge a net that crosses its edge. An SRAM's
LEF gives each pin's gate or diffusion area and its own wire as a partial
area, which the check left out of the ratio of the one net measured (191.82
against the strict deck's 201.84), and a block's drivers join a net only at
the pin's layer. Every input of a hardened block, clocks and tied
pins included, and every standard cell input that a block drives therefore has
a diode of its own beside it: the SRAMs in the partition, and the partitions,
the SRAMs and the front-end macro at the top. The macro's RF inputs take none,
since a diode there would load the receive path, and its LEF gives their gate
area. The diodes go in at global routing and again in every later stage that
routes changed cells, for gates that a repair put behind a block. The tie
cell of each tied block input is put beside its pin with the diode, so that
the tied net stays short: a diode protects the gates behind a pin only from
the layer on which the route joins it. The strict
copy of the kit's antenna deck, which counts a diode or driver only from the
metal that joins it, reads each level's stream with the SRAMs' and the
partitions' layouts inside (``make antenna-strict``).

Spare cells
-----------

Both levels carry groups of spare cells, so that a functional change after the
base layers are frozen can be made in the metal layers alone. The partition's
groups are inside its hard macro and so are the same in all four copies.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register with reset, the scan chains' own flop, so that a new register
       can also join a chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - gating and inversion
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - and-or and or-and terms in one cell
   * - ``sg13g2_mux2_1``
     - 1
     - a select
   * - ``sg13g2_xnor2_1``
     - 1
     - a compare or a parity bit
   * - ``sg13g2_buf_4``
     - 1
     - a long or heavy net
   * - ``sg13g2_tielo``
     - 4
     - ties for the 32 inputs, eight each, the kit's fanout limit

A group holds 17 cells and 261 um2. Every input of a spare is tied low by a
tie cell of its own group, and no output drives a net. A flop's clock, reset,
scan enable and scan input are tied as well, so no spare is on a clock tree or
a scan chain until a change connects it.

The groups stand on a staggered grid, rows 150 um apart with every other row
shifted by half of the 180 um pitch, which leaves no point of the core more
than about 102 um from a group's centre and, with the group's outline of about
21 by 19 um in five rows, within about 92 um of the outline. The outline is
nearly square so that a group fits the 40 um strips beside the front-end macro
and between the SRAMs. A grid point that falls on a keep-out, or within two
rows and 5 um of one, moves to the nearest free place within half a row pitch,
or is dropped. The keep-outs are each macro's halo (the SRAMs' and the
front-end macro's, and at the top each partition with its channel width around
it), the partition row, and a band of 40 um along the partition's pin edge on
both sides of the boundary, where the port buffers stand. A cell that is still
more than 95 um from a group gets a group at the free place nearest to it. The
reach is measured from a cell's centre to a group's outline, for every cell
that has both an input and an output; taps, fill, ties and the diodes beside
the SRAM pins are left out.

The groups are placed after global placement, ahead of repair and
legalization. Every spare except the flops is marked do-not-touch at once, and
the flops once the clock trees are built, since the tree builder stops on an
untouchable register. After legalization every spare is locked in place and
listed with its master, location, orientation and ties. No later stage may
remove, move or resize a spare, and repair and legalization leave them alone
because of the lock and the mark. ``make spares`` reads the final database of
each level and fails if a listed spare is missing, resized, moved or unlocked,
if an input is floating or driven by anything but a tie of its group, if an
output drives a net, if a spare is on a chain or a clock net, inside a
keep-out, or if a cell lies beyond the reach. Its negative run removes one
spare in the partition and disconnects one input at the top.

The grid gives 34 groups in the partition and 56 at the top, where the logic
is spread thin over the strip between the SRAMs. The 100 um reach rather than
the area sets the count, so the spares take more than 2% of the cell area at
both levels. The release record gives the figures.

Release 1.3 change in metal only
--------------------------------

This section describes release 1.3's flow as it runs at commit ``34ab561``.
From release 1.4 ``make signoff`` builds neither the base nor the stage
``7_eco``, and neither ``config.mk`` sets ``ACQ_REVISION``.

Release 1.3 changes the record's sum field to the power sum shifted right by
``2W - 8`` and sets the revision code in bits 7:4 of every ``ID`` register to
1 (interface specification, sections Records and Revision code). The change is
made on release 1.2's layouts in the metal and via layers alone, as a block
takes a fix once its base masks exist: the partition's change reaches all four
copies through its one hard macro.

Base
~~~~

``make signoff`` first builds each level's base as release 1.2 built it. The
RTL takes the revision from the macro ``ACQ_REVISION``, 1 by default; the
flow's synthesis of the base defines it as 0 (``flow/acq_corr/config.mk`` and
``flow/acq_engine/config.mk``), which gives netlists equal to release 1.2's
byte for byte at both levels. The base's stages are release 1.2's, with one
change that leaves their layouts alone: the incremental global route that ends
a stage with nothing left to place now names its congestion report, which it
wrote under a garbage name in the working folder before.
``flow/base_release_1_2.tsv`` records the sha256 of release 1.2's final DEF,
database and netlist at each level and of its stream with the dates blanked;
``make base-compare`` checks the rebuilt base against them, and its negative
run offers the changed layouts as the base.

Logic that the change alters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells were found by reading each level's final netlist of the base, which
is the synthesized netlist with the scan, clock tree and repair cells added,
and by a truth table of every net that depends only on the ring node's address
register.

*Partition, sum field.* The power sum's upper half ``u_search.sum_high_q``
holds bits 35 to 18 of the sum, and the record register
``u_control.rec_data_o[11:0]`` takes field bit ``i`` as sum bit ``23 + i`` OR
sum bit 35: twelve cells, each a ``nand2`` of the inverted sum bit and the
inverted saturation or a ``nand2b`` of the sum bit itself and the inverted
saturation. The inverted saturation is ``_07816_``, which the ``inv_4``
``_15025_`` forms from ``sum_high_q[17]``, directly for bits 0 to 5 and
through the buffer ``place5196`` for bits 6 to 11. Release 1.3 takes sum bit
``20 + i`` (``sum_high_q[2 + i]``) and saturates when any of sum bits 35 to 32
(``sum_high_q[17:14]``) is set.

*Partition, ID.* ``u_ring_node.u_port.rdata_q[4]`` loads bit 4 of the read
word. The ``a21oi`` ``_28075_`` forms it: its A1 AND A2 is NOT read data bit 4
(offsets and twiddle address), and in release 1.2 the ``ID`` register reads 0
there. The ``ID`` select, address 0x00, is NOT (``_09760_`` OR ``_09765_``),
which the ``nor2`` ``_17307_`` forms as ``_09812_``.

*Top, ID.* ``u_node.u_port.rdata_q[4]`` takes its next state from the
``o21ai`` ``_19725_``, whose A2 is ``_03212_``, NOT read data bit 4 of release
1.2. The ``ID`` select is ``_05995_`` AND ``_06068_`` (two ``nor2`` outputs
of the address decoder). No other top register changes: the top forwards the
partitions' records as they come.

Spares and pins
~~~~~~~~~~~~~~~

The patch is a readable file a level, ``flow/acq_corr/eco_revision1.tsv`` and
``flow/acq_engine/eco_revision1.tsv``: each row names a pin, the net that it is
on in the base, the net that it goes to, its part in the change and the
registers that it serves. The stage checks every row's present net before it
changes anything.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Level
     - Spares
     - Function
     - Distance (cell origins)
   * - partition
     - group 13: ``nor2`` x 2, ``nand2``
     - saturation, NOR of sum bits 33:32 and 35:34, then NAND: it now drives
       the ``inv_4`` ``_15025_``, so ``_07816_`` and the buffer's net carry
       NOT saturation to all twelve field cells without a rewired load
     - 54 um to ``_15025_``, up to 81 um to the sum registers
   * - partition
     - group 13: ``nand2`` with both inputs on ``sum_high_q[17]``
     - NOT sum bit 35 for the adder's ``nor3`` ``_29203_``, which ``_15025_``
       fed before
     - up to 82 um
   * - partition
     - group 13: ``inv`` x 2
     - NOT ``sum_high_q[11]`` and NOT ``sum_high_q[13]`` for field bits 9 and
       11, whose ``nand2`` cells take an inverted bit that the base does not
       have
     - up to 75 um
   * - partition
     - group 10: ``nand2``, ``nor2`` x 2
     - read data bit 4 of release 1.2, the ``ID`` select formed again from
       ``_09760_`` and ``_09765_``, and NOT (read data bit 4 OR select), which
       goes to ``_28075_``'s A2
     - 32 to 93 um
   * - top
     - group 13: ``inv``, ``a21oi``
     - read data bit 4 of release 1.2, and NOT (select OR read data bit 4)
       with the select's two ``nor2`` outputs as the AND terms, which goes to
       ``_19725_``'s A2
     - 53 to 73 um

The partition uses 9 of its 578 spares in two of its 34 groups, the top 2 of
969 in one of 57. Rewired pins besides the spares': in the partition the
twelve field cells' data inputs (``sum_high_q[5 + i]`` or its inverse to
``sum_high_q[2 + i]`` or its inverse; the existing inverters of bits 2 to 5
and 7 serve), ``_15025_``'s input, ``_29203_``'s B and ``_28075_``'s A2; at
the top ``_19725_``'s A2. The first trial took the partition's select from
``_09812_`` itself: its ``nor2_1`` then drove one more load 100 um away and
its transition read 0.798 ns at the slow corner against the 0.8 ns limit, so
the select is formed again beside the spare group.

The top's one cell beyond the spares' reach in release 1.2, the repeater
``wire14064`` at (482, 4) um on the south edge, lies about 700 um from the top's
change at (1,070 to 1,130, 378 to 480) um; the change needs no cell near it, and
it stays a miss of the base.

Routing and masks
~~~~~~~~~~~~~~~~~

The stage ``7_eco`` of each level (``flow/acq_corr/eco_revision.tcl``,
``flow/acq_engine/eco_revision.tcl``, ``flow/common/eco_patch.tcl``) reads the
base's final database, makes the patch's connections, destroys the wires of
every net whose pins changed, and routes them again with an incremental
global route and the detailed router. No cell is added, removed, moved or
resized, and no fill, tie or diode is added; antennas would be repaired by a
change of layer on the wire (``repair_antennas -jumper_only``) and none was
found on the trials. The global router gets no capacity above Metal4, so the new
routes stay on Metal2 to Metal4 and the masks from Metal5 up keep the base's.
The routing range itself stays the base's, since the detailed router refuses
the untouched nets' old guides above Metal4 otherwise (DRT-0155).

Expected changes: Metal1 to Metal4 and Via1 to Via3. No layer below Metal1
changes. On the trial one rewired net of the partition,
``u_search.sum_high_q[14]``, took a Metal5 stretch with two Via4 cuts, which
the detailed router chose although the global router had no capacity there;
the release run gave the same (``runs/release_1_3.rst``).
The detailed router also moves a few neighbours' segments and the pin access
of the clock nets with a non-default rule, which it reworks on every run: on
the trial, 11 signal nets and 25 clock nets in the partition and 12 nets at the
top, by a few segments each (``make eco-nets`` lists them). The clock tree's
cells, places and sinks stay the base's.

Timing expected
~~~~~~~~~~~~~~~

From ``scripts/eco_timing.tcl`` on the trial's databases (this flow's
extraction, sign-off's capacitance scale), through every net that the patch
makes or rewires:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Hold, fast
     - Largest transition, slow
   * - partition, sum registers to record register (core clock, 8.145 ns)
     - +3.82 ns
     - +0.215 ns
     - 0.267 ns
   * - partition, address and read word to ``rdata_q[4]`` (ring clock, 40 ns)
     - +35.07 ns
     - +0.452 ns
     - 0.327 ns
   * - top, address and read word to ``rdata_q[4]`` (ring clock)
     - +33.79 ns
     - +0.414 ns
     - 0.520 ns

Shift mode gives the same or more. Hold and transition repair are therefore not
expected; if sign-off found a miss, the repair would use spares and wiring
only. Sign-off times the changed layouts in full.

Background
----------

The P-code generator follows the GPS Interface Specification IS-GPS-200,
Section 3.3.2.2. The report *Logic Synthesis for Ambipolar FETs*, Section III
(optimization of XOR-dominated circuits), describes delay-oriented rewriting of
XOR trees such as those of multipliers and code generators. The flow relies on
ABC's own mapping, and no such rewriting was tried here.
