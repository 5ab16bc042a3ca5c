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
