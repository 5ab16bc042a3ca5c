source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/4_2_balance.odb
set ::clock_tree_built 1
set ::env(SDC_MODE) shift
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
source flow/acq_engine/clock_tree.tcl

# ring tree in shift
# in shift the core tree hangs on the ring tree's trunk behind its test mux, so the ring tree below the trunk is
# delayed by the core registers' lag. The functional ring paths count from the ring registers' mean arrival and the
# crossings ignore clock latency, so the delay costs the functional mode nothing.
set block [ord::get_db_block]
set core_root [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set ring_root [$block findInst clkbuf_0_ring_clk_i]
if {$ring_root eq "NULL"} {
  error "no root buffer on the ring clock tree"
}
set ring_input [$ring_root findITerm A]
set ring_registers [sinks_below [[$ring_root findITerm X] getNet]]
set core_registers [sinks_below $core_root]

proc ring_lag {} {
  upvar ring_registers ring_registers core_registers core_registers
  expr {[mean_arrival $core_registers ring_clk] - [mean_arrival $ring_registers ring_clk]}
}

set lag [ring_lag]
puts [format "shift: core registers %.3f ns after the ring registers (%d and %d pins)" $lag \
  [llength $core_registers] [llength $ring_registers]]
set delay_stage_minimum 0.1
if {$lag > $delay_stage_minimum} {
  set location [$ring_root getLocation]
  delay_chain [list $ring_input] 1 $location ring_clk_delay $ring_delay_cell
  estimate_parasitics -placement
  set stage [expr {$lag - [ring_lag]}]
  set count [expr {max(0, int(round($lag / $stage)) - 1)}]
  delay_chain [list $ring_input] $count $location ring_clk_delay $ring_delay_cell
  estimate_parasitics -placement
  puts [format "ring tree delayed by %d cells of %.3f ns, core registers now %.3f ns after the ring registers" \
    [expr {$count + 1}] $stage [ring_lag]]
}
detailed_placement
estimate_parasitics -placement

# hold in shift
# every tree hangs on ring_clk_i in shift, so the functional paths between the core, sample and ring registers,
# which the functional constraints bound only from above, are timed as paths of one clock and repaired here
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $timing_corners {
  report_clock_latency -clocks ring_clk -scenes $corner -include_internal_latency
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $build_dir/4_3_shift_hold.odb
