source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/$eco_input.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# constraints of one mode with extracted parasitics
# the flow's estimates left a few hold misses in each mode and slew misses on long nets after routing, so each
# mode gets a round of its own on the routed database, with the via resistances of the technology LEF as sign-off
# extracts them
set ::clock_tree_built 1
set ::env(SDC_MODE) $eco_mode
set ::env(SCAN_PORT_MARGIN) $scan_port_margin
read_sdc $sdc_file
unset ::env(SCAN_PORT_MARGIN)
source flow/acq_corr/extract.tcl

# repair
# setup repair finds only the scan ports of the chains through the partitions, where the constraints ask for the
# margin that flat timing needs; every other path met setup before routing
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 3

# routing again
# the detailed router stopped on wires that the incremental global route left on moved pins (DRT-1010), so every
# signal wire is taken off and the database is routed again from the global route
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/${eco_output}_congestion.rpt
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20

set route_options [list -output_drc $build_dir/reports/${eco_output}_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/${eco_output}_antennas.rpt

write_db $build_dir/$eco_output.odb
