source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# sign-off constraints of the functional mode
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file

set report $build_dir/reports/6_final_timing.rpt
file mkdir [file dirname $report]
set out [open $report w]
puts $out "acq_engine, routed, extracted parasitics, functional constraints"
close $out

# core clock at every flop and SRAM clock pin
# the propagated arrival of the rising core clock at each corner, from the macro's clock pin
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock] && $path_corner eq $corner \
      && $clock eq "core_clk"} {
      set found [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == CLK"] {
  lappend sinks flop $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"] {
  if {![string match *BIST* [get_name $pin]]} {
    lappend sinks sram $pin
  }
}
foreach corner $timing_corners {
  set figures {}
  foreach {kind pin} $sinks {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      dict lappend figures $kind [list $time [get_full_name $pin]]
      dict lappend figures all [list $time [get_full_name $pin]]
    }
  }
  set out [open $report a]
  foreach kind {flop sram all} {
    set sorted [lsort -real -index 0 [dict get $figures $kind]]
    set sum 0.0
    foreach item $sorted {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts $out [format "core_clk %-4s %-5s pins %5d  earliest %.3f ns (%s)  latest %.3f ns (%s)  mean %.3f ns  skew %.3f ns" \
      $corner $kind [llength $sorted] $earliest $earliest_pin $latest $latest_pin [expr {$sum / [llength $sorted]}] \
      [expr {$latest - $earliest}]]
  }
  foreach partition [get_cells -filter "ref_name == $partition_master" *] {
    set pin [get_pins [get_full_name $partition]/core_clk_i]
    puts $out [format "core_clk %-4s %s %.3f ns" $corner [get_full_name $pin] [clock_arrival $pin $corner]]
  }
  close $out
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
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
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
