source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_file

# tie cells
# synthesis leaves one tie cell for every constant, the reset pins of flops without a reset included, so each load
# gets a tie of its own before the buffers go
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# abc buffers
# the mapper's buffers are sized for a guessed load, so they go now and repair buffers the placed nets
remove_buffers

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set core_width [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# routing tracks
# tracks on the cells' own grid, 0.48 across and 0.42 up, instead of the platform's Metal5 pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $build_dir/2_1_floorplan.odb
