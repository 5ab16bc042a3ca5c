source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_db $build_dir/6_final.odb
source flow/acq_corr/extract.tcl

# sign-off constraints of the functional mode
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

set report $build_dir/reports/6_final_timing.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "acq_corr, routed, extracted parasitics, functional constraints"
close $out

# clock tree
foreach corner $timing_corners {
  report_clock_latency -clocks {core_clk ring_clk} -scenes $corner -include_internal_latency >> $report
}

# worst paths
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -group_path_count 3 -digits 3 >> $report
  report_checks -corner $corner -path_delay min -group_path_count 3 -digits 3 >> $report
}

# SRAM read and input paths
set sram_outputs [get_pins -of_objects [get_cells *u_ram] -filter "direction == output"]
set sram_inputs [get_pins -of_objects [get_cells *u_ram] -filter "direction == input"]
foreach corner $timing_corners {
  report_checks -corner $corner -path_delay max -through $sram_outputs -format full_clock_expanded -digits 3 >> $report
  report_checks -corner $corner -path_delay min -to $sram_inputs -format full_clock_expanded -digits 3 >> $report
}

# hold buffers
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
set out [open $report a]
puts $out "hold buffers: $hold"
close $out
puts "hold buffers: $hold"
