source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl
source flow/common/supply_pins.tcl

read_db $build_dir/2_4_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_layer [$tech findLayer $supply_layer]

# digital supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# front-end macro's supply bars
# each bar is a full-width TopMetal2 pin, read from the macro's own view
set rf [$block findInst u_rf]
set rf_box [$rf getBBox]
set bars {}
foreach mterm [[$rf getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $top_layer} {
        set y1 [expr {[$rf_box yMin] + [$box yMin]}]
        set y2 [expr {[$rf_box yMin] + [$box yMax]}]
        dict lappend bars [$mterm getName] [list $y1 $y2]
      }
    }
  }
}
foreach net {VDD VSS VDDA VSSA} {
  if {![dict exists $bars $net]} {
    error "u_rf has no $supply_layer bar of $net"
  }
  dict set bars $net [lsort -integer -index 0 [dict get $bars $net]]
}

# digital strap pattern
# the TopMetal2 straps continue the macro's VDD and VSS bars, so the pitch, width and spacing are the bars' own and
# the macro joins the grid wherever a strap meets its bars
lassign [dict get $bars VDD] vdd_first vdd_second
lassign [dict get $bars VSS] vss_first
set strap_pitch [expr {[lindex $vdd_second 0] - [lindex $vdd_first 0]}]
set strap_width [expr {[lindex $vdd_first 1] - [lindex $vdd_first 0]}]
set strap_spacing [expr {[lindex $vss_first 0] - [lindex $vdd_first 1]}]
set strap_offset [expr {([lindex $vdd_first 0] - [$core yMin]) % $strap_pitch + $strap_width / 2}]
puts [format "TopMetal2 straps: %.1f um wide, %.1f um apart, every %.1f um, centred %.1f um above the core" \
  [expr {double($strap_width) / $dbu}] [expr {double($strap_spacing) / $dbu}] \
  [expr {double($strap_pitch) / $dbu}] [expr {double($strap_offset) / $dbu}]]

# analog keep-out
# the analog bars and their feed straps take the macro's south part and the halo east of it, so the digital straps
# stay out of that corner, and the keep-out goes once the grid is built
set analog_top 0
foreach net {VDDA VSSA} {
  foreach bar [dict get $bars $net] {
    set analog_top [expr {max($analog_top, [lindex $bar 1])}]
  }
}
set keep_right [expr {[$rf_box xMax] + round(($rf_halo + 5.0) * $dbu)}]
set keep_top [expr {$analog_top + $strap_spacing}]
set keep_out [odb::dbObstruction_create $block $top_layer [$die xMin] [$die yMin] $keep_right $keep_top]

# links to the partition row
# the TopMetal2 straps over the partitions meet no TopMetal1 strap of the strip, so a VDD and VSS strap in the gap at
# each end of the row carries the strip's grid up to them, and pdngen adds their vias as a grid of existing shapes
set link_width [expr {round(2.20 * $dbu)}]
set link_spacing [expr {round(2.00 * $dbu)}]
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend row_boxes [$inst getBBox]
  }
}
set row_left [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set link_pair [expr {2 * $link_width + $link_spacing}]
set link_bottom [expr {$row_bottom - $strap_pitch}]
foreach {gap_left gap_right} [list [$core xMin] $row_left $row_right [$core xMax]] {
  if {$gap_right - $gap_left < $link_pair + 2 * $link_spacing} {
    error "the gap of [expr {double($gap_right - $gap_left) / $dbu}] um at an end of the partition row holds no link pair"
  }
  set x [expr {($gap_left + $gap_right - $link_pair) / 2}]
  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire [$tech findLayer TopMetal1] $x $link_bottom [expr {$x + $link_width}] [$core yMax] STRIPE
    set x [expr {$x + $link_width + $link_spacing}]
  }
}
define_pdn_grid -name link -existing
add_pdn_connect -grid link -layers {TopMetal1 TopMetal2}

# standard cell grid
# Metal1 rails, TopMetal1 straps that reach them by via stacks, and the TopMetal2 straps, whose ends at the west and
# east edges become the top's supply pins below
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer $supply_layer -width [expr {double($strap_width) / $dbu}] \
  -spacing [expr {double($strap_spacing) / $dbu}] -pitch [expr {double($strap_pitch) / $dbu}] \
  -offset [expr {double($strap_offset) / $dbu}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# none is turned, so their Metal4 supply pins run north to south under Metal5 straps, which the TopMetal1 straps
# cross
define_pdn_grid -macro -name sram -cells $sram_macros -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions
# their TopMetal1 supply pins run north to south under the TopMetal2 straps
define_pdn_grid -macro -name partition -cells $partition_master -orient R0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

odb::dbObstruction_destroy $keep_out

# partition feeds
# each supply pin of a partition is a piece of its TopMetal1 strap that must lie under a TopMetal2 strap of its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set pins 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x1 [expr {$origin_x + [$box xMin]}]
        set y1 [expr {$origin_y + [$box yMin]}]
        set x2 [expr {$origin_x + [$box xMax]}]
        set y2 [expr {$origin_y + [$box yMax]}]
        set covered 0
        foreach strap $straps {
          lassign $strap sx1 sy1 sx2 sy2
          if {$sx1 <= $x1 && $sy1 <= $y1 && $sx2 >= $x2 && $sy2 >= $y2} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error [format "%s pin of %s at %.2f %.2f um lies under no TopMetal2 strap of its net" $net_name \
            [$inst getName] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
        incr pins
      }
    }
    puts "[$inst getName]: $pins $net_name pins under the TopMetal2 straps"
  }
}

proc add_strap {net x1 y1 x2 y2} {
  upvar top_layer top_layer
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_layer $x1 $y1 $x2 $y2 STRIPE
}

# macro joins
# pdngen stops the straps that continue the macro's VDD and VSS bars a spacing short of its east edge, so a short
# piece of the bar's own net closes each gap
set overlap [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bar [dict get $bars $net_name] {
    lassign $bar y1 y2
    set strap_start {}
    set joined 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box yMin] != $y1 || [$box yMax] != $y2} {
          continue
        }
        if {[$box xMin] <= [$rf_box xMax] && [$box xMax] > [$rf_box xMax]} {
          set joined 1
        } elseif {[$box xMin] > [$rf_box xMax] && ($strap_start eq "" || [$box xMin] < $strap_start)} {
          set strap_start [$box xMin]
        }
      }
    }
    if {$joined} {
      continue
    }
    if {$strap_start eq ""} {
      error "no $net_name strap continues the bar at [expr {double($y1) / $dbu}] um"
    }
    add_strap $net [expr {[$rf_box xMax] - $overlap}] $y1 [expr {$strap_start + $overlap}] $y2
    puts [format "%s bar at %.2f um joined by a bridge of %.2f um" $net_name [expr {double($y1) / $dbu}] \
      [expr {double($strap_start - [$rf_box xMax]) / $dbu}]]
  }
}

# digital supply pins at the strap ends
# VDD and VSS enter only at the west and east ends of the TopMetal2 straps, so the pins are pieces of 2 um where a
# strap meets the die's west or east edge; the straps that start at the macro's east face are fed from the east alone
set pin_length [expr {round(2.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set ends {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDX] <= [$box getDY]} {
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        lappend ends [list [$die xMin] [$box yMin] [expr {[$die xMin] + $pin_length}] [$box yMax]]
      }
      if {[$box xMax] == [$die xMax]} {
        lappend ends [list [expr {[$die xMax] - $pin_length}] [$box yMin] [$die xMax] [$box yMax]]
      }
    }
  }
  set ends [lsort -unique $ends]
  replace_supply_pins $net $top_layer $ends
  set west [llength [lsearch -all -index 0 $ends [$die xMin]]]
  puts "$net_name pins at [expr {[llength $ends] - $west}] east and $west west strap ends"
}

# analog supply
# VDDA and VSSA are nets of their own, fed over TopMetal2 straps from pins on the west edge, which continue every
# analog bar, and from pins on the south edge at the macro's southeast corner, VDDA over the macro and VSSA just east
# of it in the halo, so that no analog strap crosses another
proc add_supply_pin {net x1 y1 x2 y2} {
  upvar top_layer top_layer
  set bterm [odb::dbBTerm_create $net "[$net getName]_[llength [$net getBTerms]]"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

set feed_width [expr {round(10.0 * $dbu)}]
set feed_gap [expr {round(5.0 * $dbu)}]
foreach net_name {VDDA VSSA} type {POWER GROUND} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType $type
  [$rf findITerm $net_name] connect $net

  foreach bar [dict get $bars $net_name] {
    lassign $bar y1 y2
    add_strap $net [$die xMin] $y1 [expr {[$rf_box xMin] + $overlap}] $y2
    add_supply_pin $net [$die xMin] $y1 [expr {[$rf_box xMin] + $overlap}] $y2
  }

  lassign [lindex [dict get $bars $net_name] 0] y1 y2
  if {$net_name eq "VDDA"} {
    set x2 [expr {[$rf_box xMax] - $feed_gap}]
    set x1 [expr {$x2 - $feed_width}]
  } else {
    set x1 [expr {[$rf_box xMax] + $feed_gap}]
    set x2 [expr {$x1 + $feed_width}]
    add_strap $net [expr {[$rf_box xMax] - $overlap}] $y1 $x2 $y2
  }
  add_strap $net $x1 [$die yMin] $x2 $y2
  add_supply_pin $net $x1 [$die yMin] $x2 [expr {[$die yMin] + $feed_width}]
}

write_db $build_dir/2_5_pdn.odb
