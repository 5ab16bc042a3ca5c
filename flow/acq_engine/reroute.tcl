source flow/common/block_diodes.tcl

# cells added or resized since the masters were recorded, legalized alone, and their nets routed again
# every other cell stays where it is and every other wire is kept
# gates that the changes put behind a hardened block get their diodes first (flow/common/block_diodes.tcl)
proc reroute_changed {masters report_prefix} {
  set block [ord::get_db_block]
  hardened_block_diodes
  set changed {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "[llength $changed] cells added or resized, [dict size $nets] nets to route again"

  # the global router writes the congestion report of an incremental route under the name that -start_incremental
  # was given, whatever -end_incremental is given: each script names it there (a start without a name left a file
  # with a garbage name in the checkout's root, or an error, when an overflow remained)
  if {![llength $changed]} {
    global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
  set antenna_diode sg13g2_antennanp
  set route_options [list -output_drc ${report_prefix}_drc.rpt -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route {*}$route_options
  }
  check_antennas -report_file ${report_prefix}_antennas.rpt
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
