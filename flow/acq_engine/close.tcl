source flow/acq_engine/settings.tcl
# one corner a session, as sign-off times them
set timing_corners [list $close_corner]
source flow/acq_engine/views.tcl
source flow/acq_engine/reroute.tcl

read_db $build_dir/$close_input.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# sign-off's constraints and parasitics
# the ECO rounds read one nominal extraction for both corners, read it after the constraints, and the last round then
# changes wires and clock pin buffers; the release run's first top missed setup by 0.054 ns (func, slow) and hold by
# 0.017 ns (shift, fast) at sign-off. Here the corner gets sign-off's capacitance scale, from a session of its own,
# since extraction rewrites the router's patches into wires that the detailed router then refuses (DRT-1010).
set spef $build_dir/${close_input}_$close_corner.spef
exec env SPEF_DB=$build_dir/$close_input.odb SPEF_OUT=$spef SPEF_CORNER=$close_corner TOP_BUILD=$build_dir \
  openroad -exit -no_init -threads [thread_count] flow/acq_engine/write_corner_spef.tcl >@ stdout 2>@ stderr
read_spef $spef
# the port delays count from the register nearest the mean clock arrival, which the constraints find when they are
# read, so the parasitics come first, as in sign-off
set ::clock_tree_built 1
set ::env(SDC_MODE) $close_mode
read_sdc $sdc_file
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair
set masters [instance_masters]
global_route -start_incremental
# setup at the slow corner, hold at the fast
if {$close_corner eq "slow"} {
  repair_timing -setup -setup_margin $close_margin -repair_tns 100
} else {
  repair_timing -hold -hold_margin $close_margin -max_buffer_percent 2
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
reroute_changed $masters $build_dir/reports/$close_output

write_db $build_dir/$close_output.odb
