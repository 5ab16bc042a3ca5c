set level $::env(SPARES_LEVEL)
switch -- $level {
  partition {
    source flow/acq_corr/settings.tcl
  }
  top {
    source flow/acq_engine/settings.tcl
  }
  default {
    error "unknown level $level"
  }
}
set database $::env(SPARES_DB)
set placed_list $::env(SPARES_PLACED)
source flow/common/spare_list.tcl

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc group_of {name} {
  regexp {^(spare_[0-9]+)_} $name -> group
  return $group
}

# planted faults for the negative run
if {[info exists ::env(SPARES_DOCTOR)]} {
  foreach fault $::env(SPARES_DOCTOR) {
    lassign [split $fault :] kind target
    # the spares and their tie nets are untouchable in the database, so the mark comes off first
    set inst [$block findInst [lindex [split $target /] 0]]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    switch -- $kind {
      remove {
        odb::dbInst_destroy $inst
      }
      float {
        [$block findITerm $target] disconnect
      }
    }
    puts "planted: $fault"
  }
}

# spares that a metal-only change has put to use (SPARES_PATCH, the change's patch): their patched pins must be on
# the patch's nets, and they no longer carry the do-not-touch mark; every other spare is judged as placed
set used {}
if {[info exists ::env(SPARES_PATCH)] && $::env(SPARES_PATCH) ne ""} {
  set in [open $::env(SPARES_PATCH)]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      verdict 0 "$::env(SPARES_PATCH) line $number: unparsed"
      continue
    }
    lassign $fields inst_name pin_name from to
    if {[string match spare_* $inst_name]} {
      dict set used $inst_name $pin_name $to
    }
  }
  close $in
  verdict [expr {[dict size $used] > 0}] "[dict size $used] spare cells used by the patch $::env(SPARES_PATCH)"
}

# placed list
set listed {}
set in [open $placed_list]
gets $in header
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    verdict 0 "$placed_list: unparsed line '$line'"
    continue
  }
  dict set listed [lindex $fields 0] $fields
}
close $in
verdict [expr {[dict size $listed] > 0}] "[dict size $listed] spare cells listed at placement in $placed_list"

# cells in the database
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}

# removed, resized or moved
set kept 0
dict for {name fields} $listed {
  lassign $fields name master x y orient
  if {![dict exists $spares $name]} {
    verdict 0 "$name: removed"
    continue
  }
  set inst [dict get $spares $name]
  lassign [$inst getLocation] now_x now_y
  set problems {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "resized to [[$inst getMaster] getName] from $master"
  }
  if {abs([microns $now_x] - $x) > 0.001 || abs([microns $now_y] - $y) > 0.001 || [$inst getOrient] ne $orient} {
    lappend problems [format "moved to %.3f %.3f %s from %s %s %s" [microns $now_x] [microns $now_y] [$inst getOrient] \
      $x $y $orient]
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend problems "placement [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch] && ![dict exists $used $name]} {
    lappend problems "not marked do not touch"
  }
  if {[llength $problems]} {
    verdict 0 "$name: [join $problems {, }]"
  } else {
    incr kept
  }
}
verdict [expr {$kept == [dict size $listed]}] "$kept of [dict size $listed] spare cells where placement left them"
dict for {name inst} $spares {
  if {![dict exists $listed $name]} {
    verdict 0 "$name: not listed at placement"
  }
}

# inputs tied within the group, outputs open, off the chains and the clock trees
set chained {}
if {[file exists $scan_chain_file]} {
  set in [open $scan_chain_file]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] in {flop latch}} {
      dict set chained [lindex $line 1] 1
    }
  }
  close $in
} else {
  verdict 0 "$scan_chain_file: missing"
}
set tied 0
set open 0
set connected 0
dict for {name inst} $spares {
  set group [group_of $name]
  set tie [string match *_tie_* $name]
  if {[dict exists $chained $name]} {
    verdict 0 "$name: on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if {[dict exists $used $name [$mterm getName]]} {
      set wanted [dict get $used $name [$mterm getName]]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        verdict 0 "$pin: on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], the patch wants $wanted"
      } else {
        incr connected
      }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        verdict 0 "$pin: floating"
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        verdict 0 "$pin: on clock net [$net getName]"
      }
      set drivers [lmap driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        [$driver getInst] getName
      }]
      if {[llength $drivers] != 1 || ![string match ${group}_tie_* [lindex $drivers 0]] || [llength [$net getBTerms]]} {
        verdict 0 "$pin: driven by [expr {[llength $drivers] ? [join $drivers ,] : {nothing}}], not a tie of $group"
      } else {
        incr tied
      }
    } elseif {$tie} {
      if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
        # a tie whose every load the patch took is left open
        set freed [llength [lsearch -all -glob [dict keys $used] ${group}_*]]
        if {!$freed} {
          verdict 0 "$pin: tie drives nothing"
        }
        continue
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {![$load isOutputSignal] && ![string match ${group}_* $load_name]} {
          verdict 0 "$pin: tie also drives $load_name/[[$load getMTerm] getName] outside $group"
        }
      }
    } else {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        verdict 0 "$pin: drives net [$net getName]"
      } else {
        incr open
      }
    }
  }
}
verdict 1 "$tied spare inputs tied within their groups, $open spare outputs open, $connected pins of used spares on the patch's nets"

# keep-outs
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch -glob -- [$master getName] {
    RM_* {
      set halo_x [expr {$level eq "top" ? $sram_halo_x : $macro_halo}]
      set halo_y [expr {$level eq "top" ? $sram_halo_y : $macro_halo}]
    }
    default {
      set halo_x [expr {[$master getName] eq "acq_corr" ? $channel_width : $rf_halo}]
      set halo_y $halo_x
    }
  }
  lappend blocked [list "[$inst getName] keep-out" [expr {[$box xMin] - $halo_x * $dbu}] \
    [expr {[$box yMin] - $halo_y * $dbu}] [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
}
if {$level eq "partition"} {
  lappend blocked [list "port buffer band" [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($spare_pin_band * $dbu)}]]
} else {
  set row_bottom [tcl::mathfunc::min {*}[lmap index {0 1 2 3} {[[$block findInst u_corr$index] getBBox] yMin}]]
  lappend blocked [list "partition row and port buffer band" [$core xMin] \
    [expr {$row_bottom - round($spare_pin_band * $dbu)}] [$core xMax] [$core yMax]]
}
set clear 0
dict for {name inst} $spares {
  set box [$inst getBBox]
  set hit ""
  foreach area $blocked {
    lassign $area what x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      set hit $what
    }
  }
  if {$hit ne ""} {
    verdict 0 "$name: inside the $hit"
  } else {
    incr clear
  }
}
verdict [expr {$clear == [dict size $spares]}] "$clear of [dict size $spares] spare cells clear of the keep-outs"

# reach
# every cell with an input and an output lies within the reach of a group's outline
set groups {}
dict for {name inst} $spares {
  set box [$inst getBBox]
  set group [group_of $name]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x1 y1 x2 y2
    dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cell_area 0.0
set spare_area 0.0
set farthest 0.0
set farthest_name ""
set beyond 0
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[string match TAP* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set directions [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    $mterm getIoType
  }]
  if {"INPUT" ni $directions || "OUTPUT" ni $directions} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  dict for {group outline} $groups {
    lassign $outline x1 y1 x2 y2
    set dx [expr {max(0, $x1 - $cx, $cx - $x2)}]
    set dy [expr {max(0, $y1 - $cy, $cy - $y2)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  set nearest [microns $nearest]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
  if {$nearest > $spare_reach} {
    incr beyond
  }
}
verdict [expr {$beyond == 0 && $logic > 0}] [format "%d of %d logic cells beyond %.0f um of a group, farthest %s at %.1f um" \
  $beyond $logic $spare_reach $farthest_name $farthest]

# summary
puts [format "spare groups %d, cells %d, area %.0f um2, %.2f%% of the other standard cells' %.0f um2" [dict size $groups] \
  [dict size $spares] $spare_area [expr {100.0 * $spare_area / max($cell_area, 1)}] $cell_area]
set left {}
dict for {name inst} $spares {
  if {![dict exists $used $name] && ![string match *_tie_* $name]} {
    dict incr left [[$inst getMaster] getName]
  }
}
puts "spare cells used by the patch: [dict size $used] ([join [lsort [dict keys $used]] {, }])"
puts "spare cells left, ties aside: [tcl::mathop::+ 0 {*}[dict values $left]] ([join [lmap {master count} [lsort -stride 2 $left] {string cat $master " " $count}] {, }])"
if {[info exists ::env(SPARES_OUT)]} {
  write_spares $::env(SPARES_OUT)
  puts "written $::env(SPARES_OUT)"
}
if {$failures} {
  puts "spare cells: FAIL"
  exit 1
}
puts "spare cells: pass"
