source flow/acq_corr/settings.tcl

# one corner a session, since a view written with several corners loaded takes the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
set timing_corners [list $corner]
source flow/common/views.tcl

set stage $::env(ABSTRACT_STAGE)
read_db $build_dir/$stage.odb
if {$stage eq "6_final"} {
  source flow/acq_corr/extract.tcl
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# functional constraints without drivers
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell does nothing here
proc set_driving_cell {args} {}
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
