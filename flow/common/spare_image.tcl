set level $::env(IMAGE_LEVEL)
source flow/$level/settings.tcl
read_db $build_dir/6_final.odb

# cell outlines without wires, the spare cells highlighted
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name spare_* -highlight 1
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set image [file normalize $build_dir/${level}_spares.png]
save_image -area $area -width [expr {$level eq "acq_corr" ? 800 : 1600}] $image
if {![file exists $image]} {
  error "no image written to $image"
}
