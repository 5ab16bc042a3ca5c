source flow/acq_corr/settings.tcl

# one corner a session, since a view written with several corners loaded takes the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
set timing_corners [list $corner]
source flow/common/views.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $build_dir/$stage.odb
if {$stage eq "6_final"} {
  # capacitance scaled by corner as sign-off extracts it
  set extract_cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  source flow/acq_corr/extract.tcl
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# functional constraints without drivers and loads
# write_timing_model counts the clock port's driving cell into every arc, and an output's load into its arc on top
# of the load index, so set_driving_cell and set_load do nothing here. The clock ports take the slew of the top's
# sg13g2_buf_8 beside them, which drives the pin's 0.09 pF, instead of an ideal edge, which had made the view up to
# 0.17 ns faster than the flat netlist.
proc set_driving_cell {args} {}
proc set_load {args} {}
# one view serves both of the top's modes, so it is written with both test controls free
set ::env(SDC_MODE) view
set ::clock_tree_built 1
read_sdc $sdc_file
set clock_slew [dict get {slow 0.09 typ 0.06 fast 0.04} $corner]
set_input_transition $clock_slew [get_ports {core_clk_i ring_clk_i}]

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
