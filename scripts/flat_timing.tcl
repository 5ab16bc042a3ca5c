set mode $::env(FLAT_MODE)
set role $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
source scripts/flat_design.tcl
file mkdir $report_dir
set failures 0

# annotation
set unannotated [unannotated_drivers]
foreach driver [lrange $unannotated 0 19] {
  puts "FAIL $driver"
}
if {[llength $unannotated] > 20} {
  puts "FAIL [expr {[llength $unannotated] - 20}] drivers more without parasitics"
}
if {[llength $unannotated]} {
  incr failures
}

# worst paths
# the timer frees the paths that one search returns when the next search starts, so each is read at once
proc worst_path {side args} {
  set end [lindex [sta::find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$end eq ""} {
    return ""
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  return [format "%+.3f ns, %s to %s" [expr {[$end slack] * 1e9}] $start $finish]
}

set summary {}
foreach {side check} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set worst [worst_path $side]
  if {$worst eq ""} {
    error "no $check path found"
  }
  set missed 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[$end slack] < 0.0} {
      incr missed
    }
  }
  puts "$check: $worst"
  if {$slack < 0.0} {
    puts "FAIL $check: $missed endpoints under 0, worst $worst"
    incr failures
  }
  lappend summary [format "%s %+.3f ns (%d under 0)" $check $slack $missed]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
    > $report_dir/$check.rpt
}

# paths across the partition boundary
# the clock pins, the strap part_id_i and the test controls, which are constant in both modes, carry no data path
set quiet {core_clk_i ring_clk_i part_id_i[*] scan_mode_i scan_en_i}
set covered {}
foreach name [concat {*}[dict values $interfaces] $quiet] {
  foreach pin [get_pins u_corr0/$name] {
    dict set covered [get_full_name $pin] 1
  }
}
foreach pin [get_pins u_corr0/*] {
  if {![dict exists $covered [get_full_name $pin]]} {
    error "partition pin [get_full_name $pin] is in no interface"
  }
}

file delete $report_dir/boundary.rpt
dict for {interface names} $interfaces {
  set through [get_pins [concat {*}[lmap partition $partitions { lmap name $names { string cat $partition/ $name } }]]]
  foreach {side check} {max setup min hold} {
    set worst [worst_path $side -through $through]
    if {$worst eq ""} {
      puts "boundary $interface $check: no path"
      continue
    }
    puts "boundary $interface $check: $worst"
    report_checks -through $through -path_delay $side -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
      >> $report_dir/boundary.rpt
  }
}

# constraint coverage
check_setup -verbose > $report_dir/check_setup.rpt

puts "flat $mode $corner: [join $summary {, }], [llength $unannotated] unannotated drivers"
if {$failures} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}
puts "flat timing $mode $corner: pass"
