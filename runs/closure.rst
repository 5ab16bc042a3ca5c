Closure: port buffers, abstract views, chain ends and the clock pins
====================================================================

These runs follow the seventh top (``runs/acq_engine_signoff.rst``), which
passed sign-off at both levels while the project's flat timing missed func
setup by 196 ps and the strict antenna deck found one net over its ratio.

Baseline
--------

``make signoff`` was started from an empty build folder on a clean checkout of
``0728e08`` (the committed state with the outline goals in the limits), at 4
threads, while the fixes below were written. Its result is given at the end of
this record.

Partition, third layout
-----------------------

Flow of ``a49813a`` and ``db710a8``. Every partition port now has a buffer of
its own: 75 buffers went in, one in front of the internal loads of each output
whose port buffer shared its input, and one after ``scan_mode_i``, which
``buffer_ports`` skips under case analysis. The supply pins are the pieces of
the TopMetal1 straps under the top's TopMetal2 straps (315 VDD and 352 VSS
pieces of 2.2 x 10 um). The views are written with 0.09, 0.06 and 0.04 ns of
slew at the clock pins (slow, typical, fast), the capacitance scaled by 1.12
and 0.88 as sign-off extracts it, and no output load.

``signoff run signoff/acq_corr.toml`` on this layout passed every check but
``record``, which read 1,488 excepted endpoints against the 1,480 of the last
record; the eight port buffers on the reset and test inputs account for them,
and the figure was recorded again with ``--only exceptions --record``.

.. list-table:: Partition sign-off, second and third layouts
   :header-rows: 1

   * - Figure
     - Second layout
     - Third layout
   * - setup (ns)
     - +0.773
     - +0.746 (func, slow)
   * - hold (ns)
     - +0.064
     - +0.055 (func, fast)
   * - placed cells
     - 20,193
     - 20,277
   * - utilization (sign-off's count)
     - 59.0%
     - 59.1%
   * - IR drop
     - 0.049%
     - 0.049%, fed at the crossings
   * - port isolation (``make corr-ports``)
     - 74 outputs and one input shared
     - pass, 79 outputs and 66 inputs

Top run 8
---------

Flow of ``0af907f`` on the third partition. A diode stands beside each of
the top's SRAM signal inputs (1,384), each partition clock pin is driven by a
``sg13g2_buf_8`` beside it, and the constraints clock the reset ports and
disable the test muxes' unused inputs outside shift.

The first layout of run 8 put a 0.19 ns delay buffer ahead of ``u_corr2``'s
clock pin against a lag of 0.06 ns, because the balancing inserted a buffer
before it knew a buffer's delay. The stage was fixed to take such a buffer
out again and to place it ahead of the pin's own buffer, and the layout was
redone from ``5_5_eco_slew``: no pin then needed a delay buffer.

``signoff run signoff/acq_engine.toml --record`` failed three checks::

    FAIL  slack        38 of 39 items passed
            fail output_setup/func/slow_1p08V_125C: -0.08378 ns (at least 0), u_corr3/scan_out_o[3] to scan_out_o[7]
    FAIL  sdc          20 of 21 items passed
            fail no_help/shift: u_rf/sample_i[0], ...: set_input_delay on an inner pin replaces the paths that reach it
    FAIL  levels       0 of 1 items passed
            fail acq_corr: build/signoff/acq_corr/report.json says FAIL

With the more faithful views, the top's own timing now sees the scan output
path as flat timing does (-0.084 against -0.083 ns). Its ECO round had asked
for 0.10 ns of margin on the flow's typical extraction, which the slow
corner's capacitance scale took away. The path is the partition's last flop,
clocked 3.8 ns after the macro pin, driving 3.3 mm to the port on the west
edge. The constraint on the macro's inner pins, written so that check_timing
would find the shift-mode sample pin registers clocked, is not accepted by
sign-off and was removed; the flow check now passes a scan flop's data input
in shift. ``levels`` failed on the partition's record miss above.

Strict antenna deck on the top's GDS: pass (21.1 minutes). DRC and LVS
passed. Power 122.2 mW, IR drop 0.322%.

The partition views against flat timing on run 8 (``make
boundary-compare``), slack in ns, the difference being flat minus Liberty:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, func, slow: Liberty, flat, difference
     - Hold, func, fast: Liberty, flat, difference
   * - broadcast
     - +5.261, +5.266, +0.005
     - +0.296, +0.291, -0.005
   * - record
     - +0.348, +0.403, +0.055
     - +0.346, +0.342, -0.004
   * - ring
     - +33.479, +33.487, +0.008
     - +0.171, +0.203, +0.032
   * - scan
     - -0.084, -0.083, +0.001
     - +0.222, +0.217, -0.005
   * - reset
     - +3.203, +2.266, -0.937
     - no path

On run 7, with the old views, 12 of these 20 rows differed by more than
30 ps, up to 0.228 ns on the scan path, always with the Liberty faster. Three
terms made up the data paths' differences: the ideal clock edge at the
partition's clock pin, where the top delivered up to 0.43 ns of slew (about
0.15 ns), typical capacitance in the views where sign-off scales by 1.12 at
the slow corner (up to 0.16 ns on the scan flop's 0.241 pF), and the SDC's
0.020 pF output load counted inside every arc (0.09 to 0.12 ns the other way).
Each is fixed in the views, and the remaining data rows agree within 8 ps, or
the Liberty is the more pessimistic by 32 to 55 ps (record setup, ring hold).

The reset rows cannot agree. The view writes a reset pin as a setup check
against the partition's clock, less the partition's insertion delay, while
the top bounds the reset ports by ``set_max_delay 8.0 -ignore_clock_latency``,
which gives no such credit (0.94 ns in func). The views are written in func
only, and in shift the ring reset reaches the partition's registers through
the reset bypass with 4.1 ns of buffering that no view holds (flat +1.046 ns,
Liberty +5.026 ns). Flat timing, which times these paths through the
partition's netlist, passes them.

Core clock over both levels (``make clock-insertion``), the partition pins
each behind a buffer of their own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - insertion, slow (largest)
     - 3.824 ns
     - 3.767 ns
   * - skew, slow
     - 0.772 ns
     - 0.706 ns
   * - skew, fast
     - 0.357 ns
     - 0.318 ns
   * - mean register arrival of the partitions, slow
     - 3.384 to 3.546 ns
     - 3.394 to 3.487 ns

The spread between the partitions fell from 0.162 to 0.093 ns. Inside each
partition the registers spread over 0.487 ns and the SRAMs come 0.128 ns
before the earliest register, which is now most of the skew.

Top run 9
---------

Flow of ``37cc615``. Each chain through a partition now ends on the top core
flop nearest the partition's scan output, 90 to 182 um away, and that flop
drives the port (``scan_out_o[4]`` on ``u_bcast.g_branch[0].branch_index_q[1]``
to ``scan_out_o[7]`` on ``u_bcast.g_branch[3].branch_index_q[1]``). The first
netlist of this run kept the partition's net under the port's name, which
gave the port two drivers, and the scan shift simulation stopped::

    scan shift simulation failed: chain 4 loops at scan_out_o[4]

The final stage now renames such nets, and the layout was redone from
``6_final``. The pin balancing found the four partition clock pins within
11 ps of each other on the final wires, so it added no delay buffer::

    u_corr0/core_clk_i at 1.915 ns, 0 delay buffers, now 1.915 ns (latest 1.926 ns, a buffer 0.000 ns)
    u_corr2/core_clk_i at 1.926 ns, 0 delay buffers, now 1.926 ns (latest 1.926 ns, a buffer 0.000 ns)

``signoff run signoff/acq_engine.toml --record``::

    PASS  slack        39 of 39 items passed
    PASS  lvs          14 of 14 items passed
    PASS  drc          3 of 3 items passed, 2334 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, faults, record

Worst setup +0.068 ns (func, slow, ``u_records.trk_data_o[0]`` to
``scan_out_o[3]``), worst hold +0.080 ns (func, fast), port skew 0.159 ns,
22,055 placed cells, 1,810,408 um of wire, 122.2 mW, IR drop 0.319%.

The project's own checks on run 9:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func slow
     - setup +0.068 ns (``u_records.trk_data_o[0]`` to ``scan_out_o[3]``), hold +0.198 ns
   * - flat timing, func fast
     - setup +2.422 ns, hold +0.055 ns
   * - flat timing, shift slow and fast
     - setup +0.834 and +5.280 ns, hold +0.299 and +0.086 ns
   * - core clock, slow
     - insertion 3.792 ns, skew 0.708 ns
   * - core clock, fast
     - insertion 1.599 ns, skew 0.322 ns
   * - interfaces, views against flat
     - data interfaces within 27 ps; reset rows fail (below)
   * - strict antenna deck, top GDS
     - pass (21.9 minutes)
   * - scan shift, both levels
     - pass; chains of 483 to 484 and 1,518 flops at the top
   * - port isolation, partition
     - pass
   * - utilization, channels, VDDA density
     - pass (53.9% and 52.7% at the floorplan, 19.68 um channels, 1.50 mA/um)
   * - drop split
     - pass: VDD 0.049% and 0.290%, VSS 0.034% and 0.319%, VDDA 0.127%

The worst path of each interface (``make boundary-compare``), slack in ns:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, func, slow: Liberty, flat, difference
     - Hold, func, fast: Liberty, flat, difference
   * - broadcast
     - +5.201, +5.206, +0.005
     - +0.329, +0.324, -0.005
   * - record
     - +0.573, +0.594, +0.021
     - +0.417, +0.415, -0.002
   * - ring
     - +33.314, +33.322, +0.008
     - +0.156, +0.183, +0.027
   * - scan
     - +0.972, +0.972, +0.000
     - +0.288, +0.284, -0.004
   * - reset
     - +2.928, +1.994, -0.934
     - no path

In shift the reset row reads +4.681 ns on the views and +0.834 ns flat. Both
reset rows fail the comparison for the reasons given under run 8, and stand
in ``signoff/pending``. The worst functional paths of the top are the record
link (+0.573 ns on the views, ``u_corr0/rec_data_o[47]`` into the tracking
registers) and the partition chain ends (+0.972 ns). The worst flat path is
now the end of top chain 3, whose last flop stands in the record forwarding at
the east end, 3.5 mm from ``scan_out_o[3]``.

Reset pins on the views
-----------------------

Flow of ``9867656`` and ``2d42782``, measured on the layouts of run 9 with
views written again from the third partition. The reset rows were missed by
three different causes, found one after the other.

The views were written in func alone, so the top's shift mode had no path
through the reset bypass. They are now written in a constraint mode of their
own, ``view``, with ``scan_mode_i`` and ``scan_en_i`` free, so that each view
holds the arcs of both modes. The top bounded its reset ports by
``set_max_delay 8.0 -ignore_clock_latency``, while a view states a reset pin's
check against the partition's clock pin with the partition's latency inside,
which such a bound cannot credit. The bound now counts the clock latency at
each register at both levels, since the edge at the register decides the
cycle in which it sees the release. With both changes the shift row was still
0.283 ns optimistic::

    FAIL shift slow setup reset: flat +4.385 ns, Liberty +4.668 ns, -0.283 ns apart, over 0.030 ns

In the abstract session the path to the worst flop reads 3.281 ns of data and
1.237 ns of clock latency with the derates, and the view's constraint of
2.175 ns equals the same path without them (3.125 + 0.352 - 1.302 ns).
``write_timing_model`` takes no derate, and its scalar checks are taken at an
input slew of zero, while the top drives the pin with up to 0.36 ns (0.06 ns
on this path). The abstract stage now takes each input check's worst slack
with and without the derates, the setup side at a pin slew of 0.40 ns at the
slow corner, and adds the difference to the written constraint (243 checks,
up to 0.399 ns at slow and 0.149 ns at fast). The same fold made the other
inputs' views 0.11 to 0.15 ns more pessimistic at slow, which they had
lacked as well. On run 9 with these views every row passes:

.. list-table::
   :header-rows: 1

   * - Row
     - Views
     - Flat
     - Difference
   * - reset, func, slow setup
     - +1.893
     - +2.534
     - +0.641
   * - reset, shift, slow setup
     - +4.295
     - +4.385
     - +0.090
   * - ring, func, fast hold
     - +0.106
     - +0.183
     - +0.077
   * - record, func, slow setup
     - +0.572
     - +0.594
     - +0.022

The views are now more pessimistic than flat on the hold of every data input,
by up to 89 ps (``u_corr1/bcast_data_i[0]``), since the hold side is taken at
an input slew of zero.

Release run, first attempt
--------------------------

``make signoff`` on a clean clone of ``2d42782``, with an empty build folder,
at 8 threads. The partition came out figure for figure as its third layout
(setup +0.746 ns, hold +0.055 ns, 16,382 synthesized cells) and passed
sign-off. The top, rebuilt on the new views, passed every sign-off check but
one::

    FAIL  slack        37 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.05367 ns, u_fft.u_butterfly.wi_q[9]$_DFF_P_/Q to u_fft.u_butterfly.imag_sum_q[19]$_DFF_P_/D
      fail hold/shift/fast_1p32V_m40C: -0.01676 ns, ring_data_i[3] to u_node.u_port.in_data_q[3]$_DFF_PN0_/D
    SIGNOFF FAIL acq_engine (not signed off): 29 passed; failed: slack

Flat timing found the same two paths (func slow setup -0.054 ns, shift fast
hold -0.017 ns). The setup path launches from a register behind one of the
clock slew buffers that the balancing stage adds on long tree nets, and the
ECO rounds had read it with positive slack. Two differences between the ECO
rounds and sign-off hid both misses. The rounds load the slow and fast
corners together on one nominal extraction, while sign-off times each corner
alone with the capacitance scaled by 1.12 and 0.88. They also read their
parasitics after their constraints, and the port delays take their reference
register (the one nearest the mean clock arrival) when the constraints are
read: without parasitics the ring ports' reference in shift came out
``u_fft.u_butterfly.imag_carry_q[2]`` at 1.727 ns instead of sign-off's
``u_fft.rd_addr0_o[8]`` at 1.655 ns, which hid 68 ps of hold at the port.

Four stages after the slew round now time func and shift at the slow and fast
corners, one corner a session, with sign-off's capacitance scale and the
parasitics read first, and repair setup (slow) or hold (fast) with 50 ps of
margin, routing again only the nets they touch. On this layout they read
-0.054 and -0.016 ns, as sign-off did, resized one driver on the butterfly
path and added three hold buffers at the ring port inputs. Sign-off's timing
on the result::

    PASS  slack        39 of 39 items passed
    figures: setup_slack_ns=0.10199 hold_slack_ns=0.051984

Baseline from an empty build folder
-----------------------------------

``make signoff`` on a clean clone of ``0728e08`` at 4 threads (245 minutes,
with the other runs of this record beside it) rebuilt both levels to the
databases of the second partition and the seventh top, figure for figure:
setup +0.773 and +0.032 ns, hold +0.064 and +0.071 ns, 73,207 cells in all
levels. Both ``signoff run`` calls gave SIGNOFF PASS. Of the project's own
checks, flat timing failed as in run 7 (func slow setup -0.196 ns on
``scan_out_o[7]``); scan shift, clock insertion (skew 0.772 ns),
utilization, channels, drop split, VDDA density and the four-state reset
simulation passed, and the strict antenna deck failed as in run 7 (one net
into ``u_fft_bank1``). The summary was ``13 passed, 2 failed``. No failure
appeared that the stage-by-stage runs had not shown, so the eighth class of
misses was empty.
