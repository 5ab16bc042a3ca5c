set mode func
set role $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
source scripts/flat_design.tcl
file mkdir $report_dir
set failures 0

# limits
# a limit given in the environment can only tighten the specified one
set insertion_limit 5.1
set skew_limit 0.8
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit [expr {min($insertion_limit, $::env(CLOCK_INSERTION_LIMIT))}]
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit [expr {min($skew_limit, $::env(CLOCK_SKEW_LIMIT))}]
}

set unannotated [unannotated_drivers]
foreach driver [lrange $unannotated 0 19] {
  puts "FAIL $driver"
}
if {[llength $unannotated]} {
  incr failures
}

set clock [get_clocks core_clk]
puts "core_clk from [join [lmap pin [$clock sources] { get_full_name $pin }] {, }]"

# late arrival of the rising core clock, less the time of the source edge that launched it
proc insertion_delay {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock core_clk] time $source_edge]) * 1e9}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# clock pins of the flops and SRAMs
# every register clock pin that the tree from the macro's pin reaches must also have the clock's arrival
sta::worst_slack_cmd max
set tree {}
foreach pin [tree_registers u_rf/core_clk] {
  dict set tree [get_full_name $pin] 1
}
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "rf_frontend"} {
    continue
  }
  set kind [expr {[string match RM_IHPSG13_* $cell] ? "SRAMs" : "flops"}]
  set level [expr {[regexp {^(u_corr[0-3])/} $name -> partition] ? $partition : "top"}]
  set time [insertion_delay $pin]
  if {$time eq ""} {
    if {$kind eq "SRAMs" || [dict exists $tree $name]} {
      puts "FAIL $name: no core_clk arrival"
      incr failures
    }
    continue
  }
  dict lappend groups "$level $kind" [list $time $name]
}

proc describe {items} {
  set sorted [lsort -real -index 0 $items]
  lassign [lindex $sorted 0] smallest first
  lassign [lindex $sorted end] largest last
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  return [list $smallest $first $largest $last $mean]
}

# figures by group
set all {}
foreach level [concat top $partitions] {
  foreach kind {flops SRAMs} {
    if {![dict exists $groups "$level $kind"]} {
      puts "FAIL no core_clk pin read among the $kind of $level"
      incr failures
      continue
    }
    set items [dict get $groups "$level $kind"]
    lappend all {*}$items
    lassign [describe $items] smallest first largest last mean
    puts [format "%-8s %-6s %5d pins, %.3f to %.3f ns, mean %.3f ns" $level $kind [llength $items] $smallest $largest \
      $mean]
  }
}
if {![llength $all]} {
  puts "FAIL no core_clk pin read"
  exit 1
}

# partition clock pins, read at the first cell inside each partition
set pin_times {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_nets $partition/core_clk_i]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set time [insertion_delay $pin]
    if {$time eq ""} {
      puts "FAIL $partition/core_clk_i: no core_clk arrival"
      incr failures
      continue
    }
    lappend pin_times $time
    puts [format "%-8s pin    %.3f ns at %s" $partition $time [get_full_name $pin]]
  }
}
if {[llength $pin_times] != [llength $partitions]} {
  puts "FAIL [llength $pin_times] partition clock pins read, [llength $partitions] wanted"
  incr failures
} else {
  puts [format "partition pins within %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
}

set listing [open $report_dir/clock_pins.txt w]
foreach item [lsort -real -index 0 $all] {
  puts $listing [format "%.4f %s" {*}$item]
}
close $listing

# figures over both levels
lassign [describe $all] smallest first largest last mean
set skew [expr {$largest - $smallest}]
puts "core_clk $corner: [llength $all] pins, largest [format %.3f $largest] ns at $last,\
  smallest [format %.3f $smallest] ns at $first, mean [format %.3f $mean] ns, skew [format %.3f $skew] ns"
if {$largest > $insertion_limit} {
  puts [format "FAIL insertion delay %.3f ns over %.3f ns at %s" $largest $insertion_limit $last]
  incr failures
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.3f ns over %.3f ns, %s to %s" $skew $skew_limit $first $last]
  incr failures
}

if {$failures} {
  puts "clock insertion $corner: FAIL"
  exit 1
}
puts "clock insertion $corner: pass"
