source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/3_1_global_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# cells kept out of repair
# the clock gates stay reserved for their wrapper, and the larger reset flop has no scan twin
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# port buffers
# the antenna inputs go straight to the macro's analog pins and take no buffer. Under case analysis scan_mode_i
# would get neither a port buffer nor repair, although it reaches some hundred gates across the strip.
set_dont_touch [get_nets {rf_in_p rf_in_n}]
unset_case_analysis [get_ports scan_mode_i]
buffer_ports -inputs -outputs

# electrical repair
# the top's nets cross the strip for up to 3 mm, so every wire longer than 400 um gets repeaters, since a
# single gate drove 550 um to a slew of 3 ns at sign-off
repair_design -max_wire_length $max_wire_length -slew_margin 20
set_case_analysis 0 [get_ports scan_mode_i]

# setup repair
repair_timing -setup -repair_tns 100

write_db $build_dir/3_2_resize.odb
