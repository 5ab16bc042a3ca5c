set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set database $::env(TIMING_DB)
set timing_corners [list $corner]
if {$level eq "partition"} {
  source flow/acq_corr/settings.tcl
  set timing_corners [list $corner]
  source flow/common/views.tcl
} else {
  source flow/acq_engine/settings.tcl
  set timing_corners [list $corner]
  source flow/acq_engine/views.tcl
}
if {![file exists $database]} {
  error "$database is missing"
}

# one corner and mode a session, on this flow's extraction with sign-off's capacitance scale
read_db $database
set extract_cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
source flow/acq_corr/extract.tcl
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $sdc_file

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set line [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $level [file rootname [file tail $database]] $mode $corner \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
puts $line
set out [open $::env(TIMING_OUT) a]
puts $out $line
close $out
