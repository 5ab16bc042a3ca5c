source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_db $build_dir/3_1_global_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# cells kept out of repair
# the clock gates stay reserved for their wrapper, the bus keeper and sg13g2_dfrbp_2 stay out as in the platform
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# electrical repair
repair_design -slew_margin 20

# setup repair
repair_timing -setup -repair_tns 100

write_db $build_dir/3_2_resize.odb
