source flow/acq_corr/settings.tcl
source flow/common/views.tcl

set database $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set ::env(SDC_MODE) $mode
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints as read
# every warning while the SDC is read counts, above all a name that matches nothing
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
    # a spare register's clock is tied low until a change connects it
    set names [lmap name [lrange $finding 1 end] {
      expr {$kind eq "register without a clock" && [tied $name] ? "" : $name}
    }]
    set names [lsearch -all -inline -not -exact $names ""]
    if {![llength $names]} {
      continue
    }
    lappend failures "$kind: [join $names {, }]"
  }
}

# macros
set core [$block getCoreArea]
set manufacturing_grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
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
  set site_offset [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu)}]
  set row_offset [expr {([$box yMin] - [$core yMin]) % round($row_height * $dbu)}]
  if {$site_offset || $row_offset} {
    lappend failures "macro $name is off the site and row grid"
  }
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
# the standard cells are checked once they are legal, the SRAMs' pins here
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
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
