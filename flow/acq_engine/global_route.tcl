source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl
source flow/common/block_diodes.tcl
source flow/common/block_ties.tcl

read_db $build_dir/4_3_shift_hold.odb

# functional constraints, as sign-off reads them
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set antenna_diode sg13g2_antennanp

# diodes at the hardened blocks (flow/common/block_diodes.tcl): the partitions, the SRAMs and the front-end macro,
# at their inputs and at the gates that they drive
hardened_block_diodes
# and the tie cells of their tied inputs beside the pins (flow/common/block_ties.tcl)
hardened_block_ties

# the diodes sit over their pins, so legalization moves them to the nearest free sites
global_connect
detailed_placement
check_placement -verbose

# layer adjustments
# a crowded Metal2 slows the detailed router most, so it keeps the largest reserve
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# repair on routed wires
# the margins cover the difference between these wires and the extracted ones, on which a few long nets were over
# the slew limit at sign-off
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
# the repairs may have put new gates behind a block
hardened_block_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build_dir/5_1_global_route.odb
