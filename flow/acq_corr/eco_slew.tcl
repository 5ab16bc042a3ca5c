source flow/acq_corr/settings.tcl
set timing_corners slow
source flow/common/views.tcl
source flow/acq_engine/reroute.tcl
source flow/common/slow_edges.tcl

read_db $build_dir/5_2_detail_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# electrical repair on the routed wires
# the estimates of placement and global routing read many slow edges well under sign-off's extraction, and the port
# buffers come after the last repair, so this stage repairs on the extracted wires of the slow corner and routes
# again only the nets of the cells that it adds or resizes
set ::clock_tree_built 1
read_sdc $sdc_file
set spef $build_dir/5_2_detail_route.spef
exec env SPEF_DB=$build_dir/5_2_detail_route.odb SPEF_OUT=$spef \
  openroad -exit -no_init -threads [thread_count] flow/acq_corr/write_spef.tcl >@ stdout 2>@ stderr
read_spef $spef
set_propagated_clock [all_clocks]

set masters [instance_masters]
global_route -start_incremental -congestion_report_file $build_dir/reports/5_3_eco_slew_congestion.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
repair_design -slew_margin 20 -cap_margin 20
repair_slow_edges $slow_edge_target $slow_edge_macro_target $slow_edge_buffer
reroute_changed $masters $build_dir/reports/5_3_eco_slew

# second pass on the new wires
# repair_design judges the nets that it adds by its own estimate: one of them, from a sg13g2_buf_1 to an SRAM address
# pin, came out at 0.693 ns against the pin's 0.595 ns on the first trial of this stage
write_db $build_dir/5_3_eco_slew_first.odb
set spef $build_dir/5_3_eco_slew_first.spef
exec env SPEF_DB=$build_dir/5_3_eco_slew_first.odb SPEF_OUT=$spef \
  openroad -exit -no_init -threads [thread_count] flow/acq_corr/write_spef.tcl >@ stdout 2>@ stderr
read_spef $spef
set masters [instance_masters]
global_route -start_incremental -congestion_report_file $build_dir/reports/5_3_eco_slew_second_congestion.rpt
repair_slow_edges $slow_edge_target $slow_edge_macro_target $slow_edge_buffer
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
reroute_changed $masters $build_dir/reports/5_3_eco_slew_second

write_db $build_dir/5_3_eco_slew.odb
