source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set ::env(SDC_MODE) $mode
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints as read
# every warning while the SDC is read counts, above all a name or start point that matches nothing
utl::teeStringBegin
set status [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
if {$status} {
  lappend failures "the constraints stop: $message"
}
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "constraint warning: $line"
  }
}

# unconstrained endpoints
# a scan input that nothing drives waits for the chains, which are stitched after placement
proc driven {pin} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set found 1
    }
  }
  $edges finish
  return $found
}

source flow/common/spare_list.tcl

set unstitched 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    if {[regexp {/(SCD|SCE)$} $name] && ![driven [sta::find_pin $name]]} {
      incr unstitched
      continue
    }
    # a forwarded clock's port carries a clock, not data
    set pin [sta::find_pin $name]
    if {$pin ne "" && [sta::is_clock_src $pin]} {
      continue
    }
    # in shift a scan flop's data input is deselected, and the front-end macro's samples that reach the pin
    # registers' inputs have no launch, since the unlocked macro holds its sample clock low
    if {$mode eq "shift" && $pin ne "" && [get_property $pin lib_pin_name] eq "D"
        && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend failures "unconstrained endpoint $name"
  }
}
puts "scan pins waiting for their chain: $unstitched"

# clocks and loops
foreach {kind flags} {
  "register without a clock" {0 0 0 1 0 0 0}
  "register with several clocks" {0 0 1 0 0 0 0}
  "combinational loop" {0 0 0 0 0 1 0}
  "generated clock" {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    # in shift the front-end macro's clock outputs are held low, and its view still makes them register clocks; a
    # spare register's clock is tied low until a change connects it
    set names [lmap name [lrange $finding 1 end] {
      expr {$kind eq "register without a clock" && ([sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}
        || [tied $name]) ? "" : $name}
    }]
    set names [lsearch -all -inline -not -exact $names ""]
    if {[llength $names]} {
      lappend failures "$kind: [join $names {, }]"
    }
  }
}

# macros
# the partitions, the front-end macro and the SRAMs must be fixed, legal and apart
set core [$block getCoreArea]
set manufacturing_grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
    lappend failures "macro $name is off the site and row grid"
  }
}
if {[llength $macros] != 12} {
  lappend failures "[llength $macros] macros, expected 4 partitions, the front-end macro and 7 SRAMs"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies
# every macro supply pin is on a net, the analog pins on VDDA and VSSA only, and each supply net is one connected
# grid. The standard cells are checked once they are legal.
set expected_net {VDD VDD VDD! VDD VDDARRAY! VDD VSS VSS VSS! VSS VDDA VDDA VSSA VSSA}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply pin [$inst getName]/$pin has no net"
    } elseif {[dict exists $expected_net $pin] && [$net getName] ne [dict get $expected_net $pin]} {
      lappend failures "supply pin [$inst getName]/$pin is on [$net getName]"
    }
  }
}
foreach net {VDD VSS VDDA VSSA} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no supply net $net"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] faults in $database, $mode mode"
}
puts "flow checks passed on $database, $mode mode"
