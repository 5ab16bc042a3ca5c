source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/2_5_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# cells kept out of repair
# the clock gates stay reserved for their wrapper, and the larger reset flop has no scan twin
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# registers at their pins
# a few registers stand fixed next to the pins that they drive while the rest of the logic is placed, and are free
# again for repair and legalization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set row_orient {}
foreach block_row [$block getRows] {
  dict set row_orient [[$block_row getBBox] yMin] [$block_row getOrient]
}
set pinned {}

proc pin_register {inst x y} {
  upvar site site row row core core row_orient row_orient pinned pinned
  set x [expr {$x - ($x - [$core xMin]) % $site}]
  set y [expr {$y - ($y - [$core yMin]) % $row}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend pinned $inst
}

proc pin_driver {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# rows under the partition row
set row_bottom [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {[[$block findInst u_corr$index] getBBox] yMin}]]
set top_row [expr {$row_bottom - round($sram_halo_y * $dbu) - $row}]

# broadcast branch registers
# each branch register drives its partition's broadcast pins, which the partition times with a 4.0 ns port budget,
# so the registers fill the rows under those pins in pin order instead of drifting back to the fan-out register
foreach index {0 1 2 3} {
  set partition [$block findInst u_corr$index]
  set drivers {}
  foreach iterm [$partition getITerms] {
    if {[string match bcast_*_i* [[$iterm getMTerm] getName]]} {
      lappend drivers [list [[$iterm getBBox] xMin] [pin_driver $iterm]]
    }
  }
  set drivers [lsort -integer -index 0 $drivers]
  set pin_left [lindex $drivers 0 0]
  set flop_width [tcl::mathfunc::max {*}[lmap pair $drivers {[[lindex $pair 1] getMaster] getWidth}]]
  set columns [expr {max(1, ([lindex $drivers end 0] - $pin_left) / $flop_width)}]
  set position 0
  foreach pair $drivers {
    pin_register [lindex $pair 1] [expr {$pin_left + ($position % $columns) * $flop_width}] \
      [expr {$top_row - ($position / $columns) * $row}]
    incr position
  }
  puts [format "u_corr%d: %d branch registers in %d columns under its pins" $index [llength $drivers] $columns]
}

# broadcast fan-out register
# it feeds all four branch registers, 0.5 to 1.4 mm away with one cycle each, so it stands at the middle of the
# strip, above the twiddle RAM and level with the branch registers
set fan_cells {}
foreach inst [$block getInsts] {
  if {[string first u_bcast.fan_ [$inst getName]] == 0} {
    lappend fan_cells [list [$inst getName] $inst]
  }
}
set fan_cells [lmap pair [lsort -dictionary -index 0 $fan_cells] {lindex $pair 1}]
set twiddle_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_fft_twiddle.* [$inst getName]]} {
    set twiddle_box [$inst getBBox]
  }
}
set flop_width [tcl::mathfunc::max {*}[lmap inst $fan_cells {[$inst getMaster] getWidth}]]
set columns 4
set fan_left [expr {([$twiddle_box xMin] + [$twiddle_box xMax]) / 2 - $columns * $flop_width / 2}]
set position 0
foreach inst $fan_cells {
  pin_register $inst [expr {$fan_left + ($position % $columns) * $flop_width}] [expr {$top_row - ($position / $columns) * $row}]
  incr position
}
puts "fan-out register: [llength $fan_cells] cells above the twiddle RAM"

# sample capture and clock muxes
# the samples change 1.0 ns after the macro's sample clock, so the pin registers and both test clock muxes stand
# beside the macro's east face, next to the pins that feed them, where their clock paths stay short
set rf [$block findInst u_rf]
set capture_left [expr {[[$rf getBBox] xMax] + round($rf_halo * $dbu)}]
set capture_left [expr {$capture_left + ($site - ($capture_left - [$core xMin]) % $site) % $site}]
set used {}
set capture_count 0
foreach iterm [$rf getITerms] {
  set net [$iterm getNet]
  if {![$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getBBox] xMax] != [[$rf getBBox] xMax]} {
    continue
  }
  set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
  set y [expr {$y - ($y - [$core yMin]) % $row}]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $rf} {
      continue
    }
    set x [expr {$capture_left + ([dict exists $used $y] ? [dict get $used $y] : 0)}]
    dict set used $y [expr {$x + [[$inst getMaster] getWidth] - $capture_left}]
    pin_register $inst $x $y
    incr capture_count
  }
}

# the rest of the sample domain follows in the rows above, so that its clock tree stays beside the macro
set sample_clock [[[$block findInst u_sample_clock_mux.u_cell] findITerm X] getNet]
set next_row [expr {[tcl::mathfunc::max {*}[dict keys $used]] + $row}]
set position 0
foreach load [$sample_clock getITerms] {
  set inst [$load getInst]
  if {$inst in $pinned || ![$load isInputSignal]} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  pin_register $inst [expr {$capture_left + ($position % 2) * $width}] [expr {$next_row + ($position / 2) * $row}]
  incr position
  incr capture_count
}
puts "sample capture: $capture_count cells beside the macro's east face"

# tracking link registers
# core_clk_o is taken from the clock tree next to the link's output registers, so they stand against the east
# edge at their pins' height and leave the port together with the forwarded clock
set used {}
set link_count 0
foreach bterm [$block getBTerms] {
  if {![string match trk_*_o* [$bterm getName]]} {
    continue
  }
  set inst [pin_driver [lindex [[$bterm getNet] getITerms] 0]]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set y [expr {$y - ($y - [$core yMin]) % $row}]
  set x [expr {[$core xMax] - [expr {[dict exists $used $y] ? [dict get $used $y] : 0}] - [[$inst getMaster] getWidth]}]
  dict set used $y [expr {[$core xMax] - $x}]
  pin_register $inst $x $y
  incr link_count
}
puts "tracking link: $link_count output registers against the east edge"

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# scan chains
# chains 0 to 3 are stitched through the top's own flops in location order once they have their places
source flow/acq_engine/scan_stitch.tcl

# spare cells
# none in a macro's keep-out, in the partition row and its channels, nor in the band under the row where the
# partitions' port buffers stand
set spare_halos [list [list RM_* $sram_halo_x $sram_halo_y] [list $rf_master $rf_halo $rf_halo] \
  [list $partition_master $channel_width $channel_width]]
set spare_keepouts [list [list [expr {[$core xMin] / double($dbu)}] [expr {$row_bottom / double($dbu) - $spare_pin_band}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
source flow/common/spares.tcl

write_db $build_dir/3_1_global_place.odb
