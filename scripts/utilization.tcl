set database $::env(UTILIZATION_DB)
set level $::env(UTILIZATION_LEVEL)
switch -- $level {
  partition {
    source flow/acq_corr/settings.tcl
    set target $core_utilization
  }
  top {
    source flow/acq_engine/settings.tcl
    set target $top_utilization
  }
  default {
    error "unknown level $level"
  }
}

# the outline is sized at the floorplan for the synthesized netlist at the target, which is the figure at RTL freeze.
# Scan, repair, the clock trees and hold cells come later and only show in the final figure, which is reported.
set stage $::env(UTILIZATION_STAGE)
if {$stage ni {freeze final}} {
  error "unknown stage $stage"
}
set tolerance 1.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
  upvar dbu dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  upvar dbu dbu
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy / ($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [area $core]

# own instances
set partitions {}
set groups {cells 0.0 srams 0.0 front_end 0.0}
set front_end_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {$level eq "top" && [$master getName] eq $partition_master} {
    lappend partitions $inst
    continue
  }
  if {$level eq "top" && [$master getName] eq $rf_master} {
    dict set groups front_end [expr {[dict get $groups front_end] + [area [$inst getBBox]]}]
    incr front_end_count
  } elseif {[$master isBlock]} {
    dict set groups srams [expr {[dict get $groups srams] + [area [$inst getBBox]]}]
  } else {
    dict set groups cells [expr {[dict get $groups cells] + [area [$inst getBBox]]}]
  }
}
set own_area [tcl::mathop::+ {*}[dict values $groups]]

# partition row
# the top's area is its core less the partitions' outlines and the plain channels between neighbours
set excluded 0.0
set channel_area 0.0
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
foreach inst $partitions {
  set excluded [expr {$excluded + [overlap [corners [$inst getBBox]] [corners $core]]}]
}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y1 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set y2 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  if {$x2 > $x1 && $y2 > $y1} {
    set channel_area [expr {$channel_area + [overlap [list $x1 $y1 $x2 $y2] [corners $core]]}]
  }
}
set free_area [expr {$core_area - $excluded - $channel_area}]

set failures 0
if {$level eq "top" && ([llength $partitions] != 4 || $front_end_count != 1)} {
  set count [llength $partitions]
  puts "FAIL  utilization $level: $count partitions and $front_end_count front-end macros, wanted 4 and 1"
  incr failures
}
if {$own_area <= 0.0 || $free_area <= 0.0} {
  puts [format "FAIL  utilization %s: nothing to measure, own area %.0f um2 over %.0f um2" $level $own_area $free_area]
  incr failures
}
if {$failures} {
  error "utilization of $level not measured on $database"
}

set utilization [expr {100.0 * $own_area / $free_area}]
if {$level eq "top"} {
  puts [format "own area %.0f um2: cells %.0f, SRAMs %.0f, front-end macro %.0f" \
    $own_area [dict get $groups cells] [dict get $groups srams] [dict get $groups front_end]]
  puts [format "core %.0f um2, less partitions %.0f and channels %.0f, leaves %.0f um2" \
    $core_area $excluded $channel_area $free_area]
} else {
  puts [format "own area %.0f um2: cells %.0f, SRAMs %.0f, over a core of %.0f um2" \
    $own_area [dict get $groups cells] [dict get $groups srams] $core_area]
}
if {$stage eq "final"} {
  puts [format "final utilization %s: %.1f%%, target %.0f%% at RTL freeze" $level $utilization $target]
  exit
}
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s  utilization %s: %.1f%% at the floorplan, target %.0f%% +- %.0f" \
  $verdict $level $utilization $target $tolerance]
if {$verdict eq "FAIL"} {
  error "utilization of $level at the floorplan is off its target on $database"
}
