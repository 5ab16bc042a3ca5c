source scripts/timing_session.tcl

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $level [file rootname [file tail $database]] $mode $corner \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
puts $line
set out [open $::env(TIMING_OUT) a]
puts $out $line
close $out
