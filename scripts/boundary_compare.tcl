set mode $::env(FLAT_MODE)
set role $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
source scripts/flat_design.tcl
file mkdir $report_dir

# setup at the slow corner, hold at the fast
set side [dict get {slow max fast min} $role]
set check [dict get {max setup min hold} $side]

set unannotated [unannotated_drivers]
foreach driver [lrange $unannotated 0 19] {
  puts "FAIL $driver"
}
if {[llength $unannotated]} {
  puts "FAIL [llength $unannotated] drivers without parasitics"
  exit 1
}

# worst path through each pin
# the timer frees the paths that one search returns when the next search starts, so each is read at once
set paths_file $report_dir/paths.rpt
set pins_file $report_dir/pins.tsv
file delete $paths_file
set table [open $pins_file w]
puts $table "view\t$view\t$mode\t$corner\t$check"
set timed 0
set pin_count 0
dict for {interface names} $interfaces {
  foreach partition $partitions {
    foreach pin [get_pins [lmap name $names { string cat $partition/ $name }]] {
      set name [get_full_name $pin]
      incr pin_count
      set end [lindex [sta::find_timing_paths -path_delay $side -through $pin -sort_by_slack -group_path_count 1] 0]
      if {$end eq ""} {
        puts $table "$interface\t$name\tnone"
        continue
      }
      set slack [format %.3f [expr {[$end slack] * 1e9}]]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      puts $table "$interface\t$name\t$slack\t$start\t$finish"
      incr timed

      set paths [open $paths_file a]
      puts $paths "pin $name\n"
      close $paths
      report_checks -through $pin -path_delay $side -format full_clock_expanded -fields {cap slew fanout input_pin} \
        -digits 3 >> $paths_file
    }
  }
}
puts $table "end\t$pin_count"
close $table

puts "boundary $view $mode $corner $check: $timed of $pin_count partition pins timed"
