source flow/acq_engine/settings.tcl
# an ECO round runs this script once a corner, with its settings in the environment
foreach name {mode corner input output} {
  set key CLOSE_[string toupper $name]
  if {[info exists ::env($key)]} {
    set close_$name $::env($key)
  }
}
set eco_round [info exists ::env(ECO_ROUND)]

# one corner a session, as sign-off times them
set timing_corners [list $close_corner]
source flow/acq_engine/views.tcl
source flow/acq_engine/reroute.tcl

read_db $build_dir/$close_input.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# sign-off's constraints and parasitics
# the corner gets sign-off's capacitance scale, from a session of its own, since extraction rewrites the router's
# patches into wires that the detailed router then refuses (DRT-1010)
set spef $build_dir/${close_input}_$close_corner.spef
exec env SPEF_DB=$build_dir/$close_input.odb SPEF_OUT=$spef SPEF_CORNER=$close_corner TOP_BUILD=$build_dir \
  openroad -exit -no_init -threads [thread_count] flow/acq_engine/write_corner_spef.tcl >@ stdout 2>@ stderr
read_spef $spef
# the port delays count from the register nearest the mean clock arrival, which the constraints find when they are
# read, so the parasitics come first, as in sign-off
set ::clock_tree_built 1
set ::env(SDC_MODE) $close_mode
if {$eco_round} {
  set ::env(SCAN_PORT_MARGIN) $scan_port_margin
}
read_sdc $sdc_file
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
set masters [instance_masters]
global_route -start_incremental -congestion_report_file $build_dir/reports/${close_output}_congestion.rpt
if {$close_mode eq "func" && $close_corner eq "slow" && !$eco_round} {
  source flow/acq_engine/clock_tree.tcl
  set block [ord::get_db_block]
  foreach name [trim_partition_pins [lmap index {0 1 2 3} {$block findInst u_corr$index}] $partition_end_buffers \
    $partition_delay_buffers] {
    dict unset masters $name
  }
}
# setup at the slow corner, hold at each
if {$close_corner eq "slow"} {
  if {$eco_round} {
    repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
  }
  repair_timing -setup -setup_margin $close_margin -repair_tns 100
}
repair_timing -hold -hold_margin $close_margin -max_buffer_percent [expr {$eco_round ? 5 : 2}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
reroute_changed $masters $build_dir/reports/$close_output

write_db $build_dir/$close_output.odb
