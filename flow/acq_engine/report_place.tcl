source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/3_3_detail_place.odb

# sign-off constraints of the functional mode
set ::env(SDC_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set report $build_dir/reports/3_place_timing.rpt
file mkdir [file dirname $report]
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -corner slow -path_delay max -unconstrained -group_path_count 1 -digits 3 >> $report
report_design_area >> $report

# placement target
# the slow corner must stay within 0.41 ns of the period before the clock tree and routing
set worst [sta::worst_slack_scene [sta::find_scene slow] max]
puts [format "worst setup slack at the slow corner: %.3f ns" [expr {$worst * 1e9}]]
