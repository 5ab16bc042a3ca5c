set task $::env(HANDOFF_TASK)
set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
if {$task ni {write lef}} {
  error "no layout task $task"
}
if {$level ni {acq_corr acq_engine}} {
  error "no level $level"
}
file mkdir $work
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef $views/$level/$level.lef
set layout_table $work/layout.tsv

# instances, supply pins and the front-end macro's place, from the final database
if {$task eq "write"} {
  set database $::env(HANDOFF_DB)
  if {![file exists $database]} {
    puts "FAIL missing $database"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
  set table [open $layout_table w]
  puts $table "database\t$database"
  set die [$block getDieArea]
  puts $table "die\t[$block getDbUnitsPerMicron]\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
  set counts {}
  foreach instance [$block getInsts] {
    dict incr counts [[$instance getMaster] getName]
  }
  dict for {master count} $counts {
    puts $table "master\t$master\t$count"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $table "supply\t[$bterm getName]\t[[$bterm getNet] getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      }
    }
  }
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "rf_frontend"} {
      set box [$instance getBBox]
      puts $table "front_end\t[$instance getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
  close $table

  # the partition's abstract is written by its own flow, the top's here
  if {$level eq "acq_engine"} {
    write_abstract_lef -bloat_occupied_layers $lef.new
    file rename -force $lef.new $lef
    puts "wrote $lef"
  }
  puts "layout $level: [dict size $counts] masters, [llength [$block getInsts]] instances"
  exit 0
}

# supply pins of the LEF as read back
# the LEF's supply pins must be the database's, shape for shape, and stand where the plan puts them: the partition's
# on TopMetal1, the top's VDD and VSS at the strap ends on the west and east edges and its VDDA and VSSA feeds on
# the south and west edges beside the front-end macro, all on TopMetal2
if {![file exists $lef] || ![file exists $layout_table]} {
  puts "FAIL missing $lef or $layout_table"
  exit 1
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL no macro $level in $lef"
  exit 1
}

set expected {}
set front_end {}
set table [open $layout_table]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    die {
      lassign [lrange $fields 1 end] dbu die_x0 die_y0 die_x1 die_y1
    }
    supply {
      lassign [lrange $fields 1 end] pin net layer x0 y0 x1 y1
      dict set nets $pin $net
      dict lappend expected $pin [list $layer $x0 $y0 $x1 $y1]
    }
    front_end {
      set front_end [lrange $fields 2 end]
    }
  }
}
close $table

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set found {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName]]
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend shape [expr {round(double($value) * $dbu / $lef_dbu)}]
      }
      dict lappend found [$mterm getName] $shape
    }
  }
}

foreach pin [lsort [dict keys $expected]] {
  if {![dict exists $found $pin]} {
    fail "$level supply pin $pin of the database is not in $lef"
    continue
  }
  if {[lsort [dict get $found $pin]] ne [lsort [dict get $expected $pin]]} {
    fail "$level supply pin $pin: [llength [dict get $found $pin]] shapes in $lef differ from the database's\
      [llength [dict get $expected $pin]]"
  }
}
foreach pin [lsort [dict keys $found]] {
  if {![dict exists $expected $pin]} {
    fail "$level supply pin $pin of $lef is not in the database"
  }
}

set edges {}
dict for {pin shapes} $found {
  if {![dict exists $nets $pin]} {
    continue
  }
  set net [dict get $nets $pin]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set side {}
    if {$x0 == $die_x0} { lappend side west }
    if {$x1 == $die_x1} { lappend side east }
    if {$y0 == $die_y0} { lappend side south }
    if {$y1 == $die_y1} { lappend side north }
    if {$level eq "acq_corr"} {
      if {$layer ne "TopMetal1"} {
        fail "$level supply pin $pin on $layer, wanted TopMetal1"
      }
      dict set edges $net inside 1
      continue
    }
    if {$layer ne "TopMetal2"} {
      fail "$level supply pin $pin on $layer, wanted TopMetal2"
    }
    if {$net in {VDD VSS}} {
      if {[llength $side] != 1 || [lindex $side 0] ni {west east}} {
        fail "$level supply pin $pin at ($x0 $y0 $x1 $y1) is not a strap end on the west or east edge"
        continue
      }
    } elseif {$net in {VDDA VSSA}} {
      if {![llength $front_end]} {
        fail "$level has no front-end macro in the database"
        continue
      }
      lassign $front_end macro_x0 macro_y0 macro_x1 macro_y1
      set halo [expr {20 * $dbu}]
      set beside [expr {($side eq "west" && $y1 <= $macro_y1 + $halo) || ($side eq "south" && $x1 <= $macro_x1 + $halo)}]
      if {!$beside} {
        fail "$level supply pin $pin at ($x0 $y0 $x1 $y1) is not a feed on the south or west edge beside the front-end macro"
        continue
      }
    } else {
      fail "$level supply pin $pin is on net $net, which the plan does not name"
      continue
    }
    dict set edges $net [lindex $side 0] 1
  }
}

# every net on each of its edges
set wanted [dict get {
  acq_corr {VDD inside VSS inside}
  acq_engine {VDD {west east} VSS {west east} VDDA {west south} VSSA {west south}}
} $level]
dict for {net sides} $wanted {
  foreach side $sides {
    if {![dict exists $edges $net $side]} {
      fail "$level has no $net supply pin on its $side side"
    }
  }
}

set counts [lmap net [dict keys $wanted] {
  set count 0
  dict for {pin shapes} $found {
    if {[dict exists $nets $pin] && [dict get $nets $pin] eq $net} {
      incr count [llength $shapes]
    }
  }
  string cat "$net $count"
}]
puts "supply pins $level: [join $counts {, }] shapes"
if {$failures} {
  puts "lef $level: FAIL"
  exit 1
}
puts "lef $level: pass"
