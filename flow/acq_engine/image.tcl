source flow/acq_engine/settings.tcl

set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb

# placed cells, macros and the supply straps, without routing tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set image [file normalize $build_dir/acq_engine_[dict get {3_3_detail_place placed 6_final routed} $stage].png]
save_image -area $area -width 1600 $image
if {![file exists $image]} {
  error "no image written to $image"
}
