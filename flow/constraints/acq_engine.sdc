source /opt/signoff/sdc.tcl

# the flow times func clocks with scan_en_i free, sign-off names its mode
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
  error "no constraints for mode $mode"
}

# core and sample clocks
# both leave the front-end macro, and in shift the test clock muxes beside it select ring_clk_i in their place
if {$mode ne "shift"} {
  create_clock -name core_clk -period 8.145 [get_pins u_rf/core_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

  create_clock -name sample_clk -period 24.437 [get_pins u_rf/sample_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks sample_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks sample_clk]
}

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# reference clock
# it reaches only the macro's PLL input, in every mode
create_clock -name ref_clk -period 97.75 [get_ports ref_clk_i]

# forwarded core clock
# the port carries whatever the core clock mux selects, the ring clock in shift
if {$mode eq "shift"} {
  create_generated_clock -name core_clk_o -source [get_ports ring_clk_i] -master_clock ring_clk -divide_by 1 \
    [get_ports core_clk_o]
} else {
  create_generated_clock -name core_clk_o -source [get_pins u_rf/core_clk] -master_clock core_clk -divide_by 1 \
    [get_ports core_clk_o]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en_i stays free in the flow so that the shift paths between scan flops get hold repair at the core period
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode_i]
  set_case_analysis 1 [get_ports scan_en_i]
  # the top holds pll_en low in shift, and the unlocked macro holds both of its clocks low
  set_case_analysis 0 [get_pins {u_rf/core_clk u_rf/sample_clk}]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode_i]
  set_case_analysis 0 [get_ports scan_en_i]
} else {
  set_case_analysis 0 [get_ports scan_mode_i]
}
# the clock network that check_timing traces ignores case analysis and takes ring_clk through the test clock muxes to
# every core and sample register, so the inputs that scan_mode_i deselects outside shift are disabled as well
if {$mode ne "shift"} {
  set_disable_timing -from A1 -to X [get_cells {u_core_clock_mux.u_cell u_sample_clock_mux.u_cell}]
}

# drivers and loads
set digital_inputs [get_ports {ref_clk_i core_rst_ni sample_rst_ni ring_rst_ni ring_clk_i ring_data_i[*] ring_frame_i
  scan_mode_i scan_en_i scan_in_i[*] trk_ready_i}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $digital_inputs
set_load 0.020 [all_outputs]

# design rules
# no data edge slower than a tenth of the core period, and no clock edge slower than a twentieth, at any corner
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# tracking link
# in shift the core registers run on the ring clock, which then times the link as well
if {$mode eq "shift"} {
  set link_outside [at_mean_arrival ring_clk]
} else {
  set link_outside [at_mean_arrival core_clk]
}
set_input_delay {*}$link_outside -max 4.0 [get_ports trk_ready_i]
set_input_delay {*}$link_outside -min 0.0 [get_ports trk_ready_i]
set_output_delay {*}$link_outside -max 4.0 [get_ports {trk_valid_o trk_data_o[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {trk_valid_o trk_data_o[*]}]

# tracking link at the forwarded clock
# the tracking channels sample the outputs and launch trk_ready_i on core_clk_o, so the link is also timed against
# the edge at that port, with the hold that their registers need (interface specification, Tracking link). A session
# with several corners gives the forwarded clock one corner's latency at the other and would repair misses that are
# not there, so only sessions with one corner read these bounds, as sign-off and the closing stages do.
if {[llength [get_scenes]] == 1} {
  set link_hold 0.5
  set forward_clock [get_clocks core_clk_o]
  set_clock_uncertainty -setup 0.25 $forward_clock
  set_clock_uncertainty -hold 0.05 $forward_clock
  set_input_delay -clock $forward_clock -max 4.0 -add_delay [get_ports trk_ready_i]
  set_input_delay -clock $forward_clock -min 0.0 -add_delay [get_ports trk_ready_i]
  set_output_delay -clock $forward_clock -max 4.0 -add_delay [get_ports {trk_valid_o trk_data_o[*]}]
  set_output_delay -clock $forward_clock -min [expr {-$link_hold}] -add_delay [get_ports {trk_valid_o trk_data_o[*]}]
}

# ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_data_i[*] ring_frame_i}]
set ring_outputs [get_ports {ring_data_o[*] ring_frame_o}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains
# scan flops time their scan input whatever scan_en_i holds, so the chain ends are live in every mode and take the
# tracking budget where the shift budget does not fit the core period
set scan_budget [expr {$mode eq "shift" ? 18.0 : 4.0}]
set scan_inputs [get_ports {scan_in_i[*]}]
set scan_outputs [get_ports {scan_out_o[*]}]
set_input_delay {*}$link_outside -max $scan_budget $scan_inputs
set_input_delay {*}$link_outside -min 0.0 $scan_inputs
if {$mode ne "shift"} {
  # outside shift the scan inputs reach only scan data pins that scan_en_i deselects, and a chain may start on any
  # of the three trees, so a bound of two crossing budgets replaces the crossing bound, which would count the
  # input delay from the core clock's reference register
  set_max_delay 16.0 -ignore_clock_latency -from $scan_inputs
}
set_output_delay {*}$link_outside -max $scan_budget $scan_outputs
set_output_delay {*}$link_outside -min 0.0 $scan_outputs

# flow margin on the chains through the partitions
# flat timing with the partitions' own netlists and parasitics read the scan ports of these chains 20 ps (setup) and
# 38 ps (hold) worse than the top's timing on the partitions' Liberty views (runs/acq_engine_signoff.rst), so the
# flow's ECO stages set SCAN_PORT_MARGIN to ask for that much more on both sides. Sign-off never sets it.
if {[info exists ::env(SCAN_PORT_MARGIN)]} {
  set scan_port_margin $::env(SCAN_PORT_MARGIN)
  set_input_delay {*}$link_outside -min [expr {-$scan_port_margin}] [get_ports {scan_in_i[4] scan_in_i[5] scan_in_i[6] scan_in_i[7]}]
  set_output_delay {*}$link_outside -max [expr {$scan_budget + $scan_port_margin}] \
    [get_ports {scan_out_o[4] scan_out_o[5] scan_out_o[6] scan_out_o[7]}]
}
if {$mode eq "flow"} {
  set_input_delay {*}$link_outside -max 4.0 [get_ports scan_en_i]
  set_input_delay {*}$link_outside -min 0.0 [get_ports scan_en_i]
}

# resets and lock
# the three resets and the macro's lock reach only the reset synchronizers (their clear pins, and the first stage of
# each synchronizer that takes a crossing's reset on the other clock), the lock's status synchronizer and the
# partitions' reset pins. Every other register sees them through a synchronizer, so only their spread is bounded
set reset_ports [get_ports {core_rst_ni sample_rst_ni ring_rst_ni}]
# the partitions' views check their reset pins against both partition clocks, and check_timing counts such a check
# as unconstrained while every arrival at it is unclocked, so the resets count from the ring clock. The bound below
# replaces every check that this delay starts, and the delay has no reference pin, so the arrivals stay as they were.
# The bound counts the clock latency at each register, as the partition's does (see its constraints), since the edge
# at the register decides the cycle in which it sees the release, and the partitions' views state their reset pins
# against their clock pins with their own latency inside.
set_input_delay 0.0 -clock ring_clk $reset_ports
set_max_delay 8.0 -from $reset_ports
set_false_path -hold -from $reset_ports
# the lock detector runs on the reference clock, and its only paths end at the lock synchronizer and at the reset
# synchronizers' asynchronous inputs, so it is bounded as the resets are
set_max_delay 8.0 -from [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk]

# clock crossings
if {$mode ne "shift"} {
  # every path between two clocks starts at a held word, a toggle or a status bit and ends at a synchronizer or at a
  # register that a synchronized toggle enables, so only the skew between the bits is bounded
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks core_clk]
  # the scan chains pass from the ring tree to the sample tree through a lockup latch, which shifts only when both
  # trees run on ring_clk_i
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks sample_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks sample_clk]
}
