source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/5_1_global_route.odb
set_routing_layers -signal $min_signal_layer-$max_signal_layer

file mkdir $build_dir/reports
set route_options [list -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# antennas after routing
# each repair reroutes the nets it touched, at most three times, and the check decides whether another is needed,
# since repair_antennas reports a change even where it found nothing
set antenna_diode sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

write_db $build_dir/5_2_detail_route.odb
