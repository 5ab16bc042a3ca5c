# timing of the paths through the nets that release 1.3's patch changed, at one level, mode and corner a session,
# on this flow's extraction with sign-off's capacitance scale: worst setup and hold through each net, and the largest
# transition on its pins
set patch $::env(TIMING_PATCH)
if {![file exists $patch]} {
  error "$patch is missing"
}
source scripts/timing_session.tcl
source flow/common/eco_patch.tcl

# the nets after the patch: every net that a row's pin goes to
set names {}
foreach row [eco_read_patch $patch] {
  set to [lindex $row 4]
  if {$to ni $names} {
    lappend names $to
  }
}
set out [open $::env(TIMING_OUT) a]
set missing 0
foreach name $names {
  # the database's names escape their brackets, which is how the timing graph's patterns want them
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "FAIL  $name: not found in the timing graph"
    incr missing
    continue
  }
  set slacks {}
  foreach kind {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $kind -group_path_count 1] 0]
    lappend slacks [expr {$path eq "" ? "unconstrained" : [format %.3f [get_property $path slack]]}]
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set line [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f" $level $name $mode $corner {*}$slacks $slew]
  puts $line
  puts $out $line
}
close $out
if {$missing} {
  puts "eco timing: $missing of [llength $names] nets not found"
  exit 1
}
puts "eco timing: [llength $names] nets, $mode, $corner"
