source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_db $build_dir/5_3_eco_slew.odb

# fill
# plain fill cells only, since the decap cells break the Metal1 spacing rules beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
