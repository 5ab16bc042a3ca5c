# spare cell groups on a staggered grid, placed once the logic has its places
# the level sets spare_pitch_x, spare_pitch_y, spare_reach, spare_halos ({master_pattern halo_x halo_y} in um) and
# spare_keepouts (boxes in um) before sourcing this
set spare_mix {
  dff sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  xnor2 sg13g2_xnor2_1 1
  buf sg13g2_buf_4 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_margin 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# keep-outs
set spare_blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $spare_halos {
    lassign $halo pattern halo_x halo_y
    if {[string match $pattern [$master getName]]} {
      lappend spare_blocked [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
    }
  }
}
foreach keepout $spare_keepouts {
  lappend spare_blocked [lmap value $keepout {expr {round($value * $dbu)}}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# group footprint, five rows of cells
# nearly square, so that a group fits the 40 um strips beside the front-end macro and between the SRAMs
set spare_cells {}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_cells [list ${kind}_$index $master]
  }
}
set inputs 0
foreach cell $spare_cells {
  foreach mterm [[[ord::get_db] findMaster [lindex $cell 1]] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set tie_count [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend spare_cells [list tie_$index $spare_tie]
}
set spare_width 0
foreach cell $spare_cells {
  incr spare_width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
}
set row_height_dbu [[lindex [$block getRows] 0] getBBox]
set row_height_dbu [expr {[$row_height_dbu yMax] - [$row_height_dbu yMin]}]
set spare_rows 5
set widest 0
foreach cell $spare_cells {
  set widest [expr {max($widest, [[[ord::get_db] findMaster [lindex $cell 1]] getWidth])}]
}
set footprint_x [expr {max($widest, $spare_width / $spare_rows) + 4 * $dbu}]
set footprint_y [expr {$spare_rows * $row_height_dbu}]

# legalization can shift a cell by a row or two, so the keep-outs are kept two rows and a few sites further off
proc spare_free {x y} {
  global spare_blocked footprint_x footprint_y block row_height_dbu dbu spare_rows
  set x1 [expr {$x - $footprint_x / 2}]
  set y1 [expr {$y - $footprint_y / 2}]
  set x2 [expr {$x + $footprint_x / 2}]
  set y2 [expr {$y + $footprint_y / 2}]
  set gap_x [expr {5 * $dbu}]
  set gap_y [expr {2 * $row_height_dbu}]
  foreach box $spare_blocked {
    lassign $box bx1 by1 bx2 by2
    if {$x1 - $gap_x < $bx2 && $bx1 < $x2 + $gap_x && $y1 - $gap_y < $by2 && $by1 < $y2 + $gap_y} {
      return 0
    }
  }
  # every row under the footprint must span it
  set covered 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $y1 && [$box yMin] < $y2 && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      incr covered
    }
  }
  expr {$covered >= $spare_rows}
}

# the nearest free spot within a search radius, on a 5 um spiral of squares
proc spare_spot {x y radius} {
  global dbu
  set step [expr {5 * $dbu}]
  for {set ring 0} {$ring * $step <= $radius * $dbu} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set cx [expr {$x + $i * $step}]
        set cy [expr {$y + $j * $step}]
        set distance [expr {hypot($i, $j)}]
        if {($best eq "" || $distance < $best_distance) && [spare_free $cx $cy]} {
          set best [list $cx $cy]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# distance from a point to a group's footprint
proc spare_distance {x y point} {
  global footprint_x footprint_y
  set dx [expr {max(0, abs($x - [lindex $point 0]) - $footprint_x / 2)}]
  set dy [expr {max(0, abs($y - [lindex $point 1]) - $footprint_y / 2)}]
  expr {hypot($dx, $dy)}
}

# logic cells that the groups must reach
# cells with an input and an output, so that taps, fill, ties and the diodes beside the SRAM pins are left out
set logic {}
set logic_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend directions [$mterm getIoType]
    }
  }
  if {"INPUT" ni $directions || "OUTPUT" ni $directions} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend logic_names [$inst getName]
}

# base grid
# rows of points spare_pitch_y apart, every other row shifted by half a pitch, which reaches every point of the core
# within the circumradius of its triangles; a point that falls on a keep-out moves to the nearest free spot
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set points {}
set moved 0
set dropped 0
for {set row_index 0} {[$core yMin] + $pitch_y / 2 + $row_index * $pitch_y < [$core yMax]} {incr row_index} {
  set y [expr {[$core yMin] + $pitch_y / 2 + $row_index * $pitch_y}]
  set shift [expr {($row_index % 2) * $pitch_x / 2}]
  for {set x [expr {[$core xMin] + $pitch_x / 4 + $shift}]} {$x < [$core xMax]} {incr x $pitch_x} {
    if {[spare_free $x $y]} {
      lappend points [list $x $y]
      continue
    }
    set spot [spare_spot $x $y [expr {$spare_pitch_y / 2}]]
    if {$spot eq ""} {
      incr dropped
    } else {
      lappend points $spot
      incr moved
    }
  }
}

# points with no logic cell within reach serve nothing
set reach [expr {$spare_reach * $dbu}]
set served {}
foreach point $points {
  foreach cell $logic {
    if {[spare_distance {*}$cell $point] <= $reach} {
      lappend served $point
      break
    }
  }
}
set idle [expr {[llength $points] - [llength $served]}]
set points $served

# cells beyond reach get a group of their own, at the free spot nearest the farthest of them
set limit [expr {($spare_reach - $spare_margin) * $dbu}]
set nearest {}
foreach cell $logic {
  lassign $cell cx cy
  set best inf
  foreach point $points {
    set best [expr {min($best, [spare_distance $cx $cy $point])}]
  }
  lappend nearest $best
}
set added 0
set unreached {}
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $limit} {
    break
  }
  lassign [lindex $logic $worst_index] cx cy
  set spot [spare_spot $cx $cy $spare_reach]
  if {$spot eq "" || [spare_distance $cx $cy $spot] > $limit} {
    # left for the check on the final layout, which fails on a cell beyond reach
    lappend unreached [lindex $logic_names $worst_index]
    lset nearest $worst_index 0
    continue
  }
  lappend points $spot
  incr added
  set index 0
  foreach cell $logic {
    set distance [spare_distance {*}$cell $spot]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
    incr index
  }
}
puts "spare grid: [llength $points] groups, $moved moved off a keep-out, $dropped dropped on one, $idle with no logic in reach,\
  $added added for cells beyond reach, [llength $unreached] cells beyond reach of any free place"
if {[llength $unreached]} {
  puts "beyond reach of any free place: [join $unreached {, }]"
}

# groups
# every input is tied low by a tie of its own group; the outputs stay open
set group_index 0
set frozen_nets {}
set frozen_insts {}
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point px py
  set group [format spare_%02d $group_index]
  set x [expr {$px - $footprint_x / 2}]
  set y [expr {$py - $footprint_y / 2}]
  set line 0
  set ties {}
  set made {}
  set frozen {}
  foreach cell $spare_cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$x + [$master getWidth] > $px + $footprint_x / 2} {
      set x [expr {$px - $footprint_x / 2}]
      incr line
    }
    set inst [odb::dbInst_create $block $master ${group}_$name]
    $inst setLocation $x [expr {$y + $line * $row_height_dbu}]
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$master_name eq $spare_tie} {
      set net [odb::dbNet_create $block ${group}_low_[lindex [split $name _] end]]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
      lappend frozen $inst
    } else {
      lappend made $inst
    }
  }
  set pin_index 0
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $ties [expr {$pin_index / $spare_tie_fanout}]]
        incr pin_index
      }
    }
    if {![string match *_dff_* [$inst getName]]} {
      lappend frozen $inst
    }
  }
  lappend frozen_nets {*}$ties
  lappend frozen_insts {*}$frozen
  incr group_index
}

# supplies first, since global_connect skips an untouchable cell
global_connect
foreach net $frozen_nets {
  $net setDoNotTouch 1
}
foreach inst $frozen_insts {
  $inst setDoNotTouch 1
}
puts "spare cells: $group_index groups of [llength $spare_cells] cells"
