source flow/acq_engine/settings.tcl

set database $::env(DENSITY_DB)
set analog_nets {VDDA VSSA}
set analog_current 15.0
set failures 0

proc verdict {ok text} {
  upvar failures failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# limits from the technology LEF
# routing layers give mA per um of width, cut layers mA per um2 of cut
if {![info exists ::env(PDK_ROOT)]} {
  error "PDK_ROOT is not set"
}
set tech_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
set handle [open $tech_lef]
set layer ""
set limits {}
foreach line [split [read $handle] \n] {
  set line [regsub {#.*$} $line ""]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+(.*)$} $line -> value]} {
    if {[regexp {^([0-9.eE+-]+)\s*;} $value -> number]} {
      dict set limits $layer $number
    } else {
      dict set limits $layer unparsed
    }
  }
}
close $handle
puts "limits from $tech_lef"

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc touching {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc junction {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr {(max($ax1, $bx1) + min($ax2, $bx2)) / 2.0}] [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2.0}]]
}

# the width that the current crosses, taken across the line from where it enters a shape to where it leaves
proc crossed_width {box entry exit} {
  lassign $box x1 y1 x2 y2
  set dx [expr {abs([lindex $exit 0] - [lindex $entry 0])}]
  set dy [expr {abs([lindex $exit 1] - [lindex $entry 1])}]
  if {$dx == 0 && $dy == 0} {
    return [expr {min($x2 - $x1, $y2 - $y1)}]
  }
  if {$dx >= $dy} {
    return [expr {$y2 - $y1}]
  }
  return [expr {$x2 - $x1}]
}

# a node is a feed pin, a strap, a via or a pin of the macro. Feeds, straps and pins have one box on one layer,
# and a via has a box on each metal layer and its cuts
proc shape_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc connected {first second} {
  if {[dict get $first kind] eq "via" && [dict get $second kind] eq "via"} {
    return 0
  }
  if {[dict get $second kind] eq "via"} {
    lassign [list $second $first] first second
  }
  if {[dict get $first kind] eq "via"} {
    set layer [dict get $second layer]
    if {![dict exists $first metal $layer]} {
      return 0
    }
    return [touching [dict get $first metal $layer] [dict get $second box]]
  }
  return [expr {[dict get $first layer] eq [dict get $second layer] &&
                [touching [dict get $first box] [dict get $second box]]}]
}

proc contact_box {node layer} {
  if {[dict get $node kind] eq "via"} {
    return [dict get $node metal $layer]
  }
  return [dict get $node box]
}

foreach net_name $analog_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    verdict 0 "$net_name: no such net"
    continue
  }

  # nodes
  set nodes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend nodes [dict create kind feed name [$bterm getName] layer [[$box getTechLayer] getName] \
          box [shape_box $box]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend nodes [dict create kind strap name strap layer [[$box getTechLayer] getName] box [shape_box $box]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set node [dict create kind via name [$via getName] metal {} cuts 0 cut_area 0.0 layer ""]
      foreach part [$via getBoxes] {
        set part_layer [$part getTechLayer]
        set part_box [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        if {[$part_layer getType] eq "CUT"} {
          dict set node layer [$part_layer getName]
          dict incr node cuts
          dict set node cut_area [expr {[dict get $node cut_area] + [microns [$part getDX]] * [microns [$part getDY]]}]
        } else {
          dict set node metal [$part_layer getName] $part_box
        }
      }
      lappend nodes $node
    }
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $rf_master} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      lappend nodes [dict create kind pin name [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        layer [$pin_layer getName] box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  set kinds [lmap node $nodes {dict get $node kind}]
  if {"feed" ni $kinds || "pin" ni $kinds} {
    set feeds [llength [lsearch -all $kinds feed]]
    set pins [llength [lsearch -all $kinds pin]]
    verdict 0 "$net_name: $feeds feed pins, $pins shapes of $rf_master pins"
    continue
  }

  set neighbours {}
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    dict set neighbours $i {}
  }
  for {set i 0} {$i < [llength $nodes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
      if {[connected [lindex $nodes $i] [lindex $nodes $j]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }

  # each feed to the macro
  # breadth first, never through the macro's own metal
  for {set start 0} {$start < [llength $nodes]} {incr start} {
    set feed [lindex $nodes $start]
    if {[dict get $feed kind] ne "feed"} {
      continue
    }
    set label "$net_name [dict get $feed name]"
    set parent [dict create $start -1]
    set queue [list $start]
    set reached -1
    while {[llength $queue] && $reached < 0} {
      set queue [lassign $queue current]
      foreach next [dict get $neighbours $current] {
        if {[dict exists $parent $next]} {
          continue
        }
        dict set parent $next $current
        if {[dict get [lindex $nodes $next] kind] eq "pin"} {
          set reached $next
          break
        }
        lappend queue $next
      }
    }
    if {$reached < 0} {
      verdict 0 "$label: no strap reaches a pin of $rf_master"
      continue
    }
    set path [list $reached]
    while {[dict get $parent [lindex $path 0]] >= 0} {
      set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
    }

    # current enters a feed pin from the die edge nearest to it
    lassign [shape_box $die] die_x1 die_y1 die_x2 die_y2
    lassign [dict get $feed box] x1 y1 x2 y2
    set entry [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    if {$x1 == $die_x1} {
      lset entry 0 $x1
    } elseif {$x2 == $die_x2} {
      lset entry 0 $x2
    } elseif {$y1 == $die_y1} {
      lset entry 1 $y1
    } elseif {$y2 == $die_y2} {
      lset entry 1 $y2
    }

    # the worst strap and via group against their own layer's limit
    set worst_strap {}
    set worst_via {}
    for {set k 0} {$k < [llength $path] - 1} {incr k} {
      set node [lindex $nodes [lindex $path $k]]
      set next [lindex $nodes [lindex $path [expr {$k + 1}]]]
      set layer [dict get $node layer]
      set limit [expr {[dict exists $limits $layer] ? [dict get $limits $layer] : "missing"}]
      if {[dict get $node kind] eq "via"} {
        # every via between the same two shapes carries part of the current
        set before [lindex $nodes [lindex $path [expr {$k - 1}]]]
        set cuts 0
        set cut_area 0.0
        foreach other $nodes {
          if {[dict get $other kind] eq "via" && [connected $other $before] && [connected $other $next]} {
            incr cuts [dict get $other cuts]
            set cut_area [expr {$cut_area + [dict get $other cut_area]}]
          }
        }
        set density [expr {$analog_current / $cut_area}]
        set ratio [expr {[string is double -strict $limit] ? $density / $limit : "Inf"}]
        if {![llength $worst_via] || $ratio > [lindex $worst_via 0]} {
          set worst_via [list $ratio $layer $cuts $cut_area $density $limit]
        }
        set entry [junction [contact_box $node [dict get $next layer]] [dict get $next box]]
        continue
      }
      set exit [junction [dict get $node box] [contact_box $next $layer]]
      set width [microns [crossed_width [dict get $node box] $entry $exit]]
      set density [expr {$analog_current / $width}]
      set ratio [expr {[string is double -strict $limit] ? $density / $limit : "Inf"}]
      if {![llength $worst_strap] || $ratio > [lindex $worst_strap 0]} {
        set worst_strap [list $ratio $layer $width $density $limit]
      }
      set entry $exit
    }

    if {[llength $worst_strap]} {
      lassign $worst_strap ratio layer width density limit
      if {![string is double -strict $limit]} {
        verdict 0 [format "%s: %.2f um strap on %s, DC limit %s in the technology LEF" $label $width $layer $limit]
      } else {
        verdict [expr {$ratio <= 1.0}] [format "%s: worst strap %.2f um on %s, %.2f mA/um at %.0f mA, limit %s mA/um" \
          $label $width $layer $density $analog_current $limit]
      }
    }
    if {[llength $worst_via]} {
      lassign $worst_via ratio layer cuts cut_area density limit
      if {![string is double -strict $limit]} {
        verdict 0 "$label: $cuts cuts on $layer, DC limit $limit in the technology LEF"
      } else {
        set text "%s: worst via group %d cuts on %s, %.2f mA a cut, %.2f mA/um2, limit %s mA/um2 (%.2f mA a cut)"
        verdict [expr {$ratio <= 1.0}] [format $text $label $cuts $layer [expr {$analog_current / $cuts}] $density \
          $limit [expr {$limit * $cut_area / $cuts}]]
      }
    } else {
      set on_path {}
      foreach index $path {
        lappend on_path "[dict get [lindex $nodes $index] kind] [dict get [lindex $nodes $index] layer]"
      }
      puts "      $label: no via between the feed and the macro, path [join $on_path { > }]"
    }
  }
}

# the analog straps and their vias belong on TopMetal2 and TopVia2, so both limits must be in the LEF even where
# no path has a via
foreach layer {TopMetal2 TopVia2} {
  if {![dict exists $limits $layer] || ![string is double -strict [dict get $limits $layer]]} {
    verdict 0 "$layer: no DC current density limit in $tech_lef"
  }
}

if {$failures} {
  error "$failures current density checks failed on $database"
}
