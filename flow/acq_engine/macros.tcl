source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  upvar dbu dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# the location is the lower left corner of the placed outline, on the site and row grid
proc place_macro_at {inst orient x y} {
  upvar dbu dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-22s %-4s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# partitions
# one row along the north edge, u_corr0 in the west as the ring runs, each facing the strip with its pin edge
set partitions {}
foreach index {0 1 2 3} {
  lappend partitions [find_macro $block u_corr$index]
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set channel [expr {floor($channel_width / $site_width) * $site_width}]
set row_span [expr {4 * $partition_width + 3 * $channel}]
set row_left [expr {$core_left + [snap [expr {($core_right - $core_left - $row_span) / 2}] $site_width]}]
set strip_top [expr {$core_top - $partition_height}]
set x $row_left
foreach inst $partitions {
  place_macro_at $inst R0 $x $strip_top
  set x [expr {$x + $partition_width + $channel}]
}

# front-end macro
# the southwest corner, where the reference clock and the antenna inputs enter
set rf [find_macro $block u_rf]
lassign [size_of $rf] rf_width rf_height
place_macro_at $rf R0 $core_left $core_bottom

# SRAM row
# from the front-end macro eastward along the south edge, every pin edge facing north into the logic except the
# upper RAM of each spectrum pair, which faces the register channel that it shares with the lower one
set ref_lower [find_macro $block u_ref_spec0.*]
set ref_upper [find_macro $block u_ref_spec1.*]
set bank0 [find_macro $block u_fft_bank0.*]
set twiddle [find_macro $block u_fft_twiddle.*]
set bank1 [find_macro $block u_fft_bank1.*]
set sig_lower [find_macro $block u_sig_spec0.*]
set sig_upper [find_macro $block u_sig_spec1.*]

proc place_pair {lower upper x} {
  upvar dbu dbu core_bottom core_bottom spectrum_channel spectrum_channel row_height row_height
  lassign [size_of $lower] width height
  set upper_y [expr {$core_bottom + ceil(($height + $spectrum_channel) / $row_height) * $row_height}]
  place_macro_at $lower MX $x $core_bottom
  place_macro_at $upper R0 $x $upper_y
  return [expr {$x + $width}]
}

proc place_single {inst x} {
  upvar dbu dbu core_bottom core_bottom
  lassign [size_of $inst] width height
  place_macro_at $inst MX $x $core_bottom
  return [expr {$x + $width}]
}

# the first SRAM leaves a column of rows beside the macro's east face for the sample capture
set x [snap [expr {$core_left + $rf_width + $rf_halo + $capture_width + $sram_halo_x}] $site_width]
set x [place_pair $ref_lower $ref_upper $x]
set x [place_single $bank0 [snap [expr {$x + $sram_gap}] $site_width]]
set x [place_single $twiddle [snap [expr {$x + $sram_gap}] $site_width]]
set x [place_single $bank1 [snap [expr {$x + $sram_gap}] $site_width]]
set x [place_pair $sig_lower $sig_upper [snap [expr {$x + $sram_gap}] $site_width]]
puts [format "SRAM row ends at %.2f, %.2f um short of the core's east edge" $x [expr {$core_right - $x}]]

# rows
# rows stop half an SRAM gap short of every macro's sides, so the gaps between SRAMs stay empty, and only a few
# microns short of its top and bottom, which leaves the register channel of each spectrum pair to its registers
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# row slivers
# the cut leaves rows a few sites wide beside the partition row, which hold no logic and leave pdngen a Metal1
# channel that it cannot close, so every row narrower than the halo goes
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < round($sram_halo_x * $dbu)} {
    odb::dbRow_destroy $row
  }
}

proc microns_box {box} {
  upvar dbu dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc dbu_box {x1 y1 x2 y2} {
  upvar dbu dbu
  return [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

# front-end macro halo
# the row cut leaves only the SRAMs' few sites above the macro, so a blockage holds the full halo on its north face
lassign [microns_box [$rf getBBox]] x1 y1 x2 y2
odb::dbBlockage_create $block {*}[dbu_box $x1 $y1 [expr {$x2 + $rf_halo}] [expr {$y2 + $rf_halo}]]

# partition channels
# plain channels, with neither cells nor signal wires, though the TopMetal2 supply straps cross them
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x1 [expr {double([[$west getBBox] xMax]) / $dbu}]
  set x2 [expr {double([[$east getBBox] xMin]) / $dbu}]
  set box [dbu_box $x1 $strip_top $x2 $core_top]
  odb::dbBlockage_create $block {*}$box
  foreach layer $routing_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
  }
  puts [format "channel %.2f um wide between %s and %s" [expr {$x2 - $x1}] [$west getName] [$east getName]]
}

write_db $build_dir/2_2_macros.odb
