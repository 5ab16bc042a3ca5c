source /opt/signoff/sdc.tcl

# the flow times func clocks with scan_en_i free, sign-off names its mode
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow view}} {
  error "no constraints for mode $mode"
}

# core clock
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.145
}
create_clock -name core_clk -period $core_period [get_ports core_clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk_i]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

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
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode_i]
  set_case_analysis 0 [get_ports scan_en_i]
} elseif {$mode eq "flow"} {
  set_case_analysis 0 [get_ports scan_mode_i]
}
# the timing views are written in mode view, with both test controls free, since the top reads one view a corner in
# both of its modes: the view then holds the arcs of both, among them the reset bypass that scan_mode_i selects

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design rules
# no data edge slower than a tenth of the core period, and no clock edge slower than a twentieth, at any corner
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# broadcast and record
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {bcast_valid_i bcast_round_i bcast_index_i[*] bcast_data_i[*] rec_ready_i}]
set core_outputs [get_ports {bcast_ready_o rec_valid_o rec_data_o[*]}]
set_input_delay {*}$core_outside -max 4.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_data_i[*] ring_frame_i}]
set ring_outputs [get_ports {ring_data_o[*] ring_frame_o}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chains
# scan flops time their scan input whatever scan_en_i holds, so the chain ends are live in every mode and get the
# broadcast budget where the shift budget does not fit the core period
set scan_budget [expr {$mode eq "shift" ? 18.0 : 4.0}]
set scan_inputs [get_ports {scan_in_i[*]}]
set scan_outputs [get_ports {scan_out_o[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 4.0 [get_ports scan_en_i]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en_i]
}

# partition number
# part_id_i is tied at the top, so it is timed as a core input only to constrain its registers, and its ring copy
# falls under the crossing bound below
set_input_delay {*}$core_outside -max 4.0 [get_ports {part_id_i[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {part_id_i[*]}]

# resets
# both resets reach only the reset synchronizers: their clear pins, and the first stage of the synchronizer that
# takes a crossing's reset on the other clock. Every other register sees them through a synchronizer, so only
# their spread is bounded
set reset_ports [get_ports {core_rst_ni ring_rst_ni}]
# the resets count from the ring clock, as at the top, so that check_timing finds them clocked. The bound below
# replaces every check that this delay starts, and the arrivals stay as they were. It bounds the release against the
# clock edge at each register, the register's clock latency included, since that edge decides the cycle in which
# the register sees the release; the timing views can only state a reset pin's check against the partition's
# clock pins, the partition's own latency inside, and a bound that ignored the latency would read differently there.
set_input_delay 0.0 -clock ring_clk $reset_ports
set_max_delay 8.0 -from $reset_ports
set_false_path -hold -from $reset_ports

# ring and core crossings
# every path between the two clocks starts at the ring node's held word, a toggle or its core reset flag, and ends at
# a synchronizer or at a register that a synchronized toggle enables, so only the skew between the bits is bounded
if {$mode eq "shift"} {
  # in shift every flop takes its scan input, so the chain's links between the two trees keep their full timing and
  # the bound covers the data pins alone
  set core_ends [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == D"]
  set ring_ends [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == D"]
} else {
  set core_ends [get_clocks core_clk]
  set ring_ends [get_clocks ring_clk]
}
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_ends
set_false_path -hold -from [get_clocks ring_clk] -to $core_ends
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_ends
set_false_path -hold -from [get_clocks core_clk] -to $ring_ends
