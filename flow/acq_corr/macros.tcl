source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_db $build_dir/2_1_floorplan.odb

# find the SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
set twiddles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    lappend banks [$inst getName]
  } elseif {$master eq $twiddle_master} {
    lappend twiddles [$inst getName]
  }
}
if {[llength $banks] != 2 || [llength $twiddles] != 1} {
  error "expected two $bank_master and one $twiddle_master, found [llength $banks] and [llength $twiddles]"
}
lassign [lsort -dictionary $banks] west_bank east_bank
set twiddle [lindex $twiddles 0]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set bank_lib [[ord::get_db] findMaster $bank_master]
set bank_long [expr {double([$bank_lib getWidth]) / $dbu}]
set bank_short [expr {double([$bank_lib getHeight]) / $dbu}]
set twiddle_lib [[ord::get_db] findMaster $twiddle_master]
set twiddle_width [expr {double([$twiddle_lib getWidth]) / $dbu}]
set twiddle_height [expr {double([$twiddle_lib getHeight]) / $dbu}]

# twiddle RAM
# centred on the north edge, unrotated so that its pin edge faces south into the datapath
set twiddle_x [expr {$core_left + floor(($core_right - $core_left - $twiddle_width) / 2 / $site_width) * $site_width}]
set twiddle_y [expr {$core_bottom + floor(($core_top - $core_bottom - $twiddle_height) / $row_height) * $row_height}]
set placements [list [list $twiddle R0 $twiddle_x $twiddle_y]]

# banks
# turned upright in the south-west and south-east corners, pin edges facing each other across the datapath, which
# leaves the band between their tops and the twiddle RAM open from edge to edge
set bank_y $core_bottom
set east_x [expr {$core_left + floor(($core_right - $bank_short - $core_left) / $site_width) * $site_width}]
lappend placements [list $west_bank R90 $core_left $bank_y]
lappend placements [list $east_bank R270 $east_x $bank_y]

# the location is the lower left corner of the turned outline, on the site and row grid
foreach placement $placements {
  lassign $placement name orient x y
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f to %.2f %.2f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# keep-outs
# rows stop a halo short of every SRAM, which leaves its pin edge to the router and its other edges clear of cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_2_macros.odb
