# clock arrivals, SRAM input hold and hold buffers of a routed partition
# PARTITION_DB names the database, PARTITION_SPEF_SLOW and PARTITION_SPEF_FAST sign-off's parasitics
source flow/acq_corr/settings.tcl
set timing_corners {slow fast}
source flow/common/views.tcl
read_db $::env(PARTITION_DB)
read_spef -corner slow $::env(PARTITION_SPEF_SLOW)
read_spef -corner fast $::env(PARTITION_SPEF_FAST)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc describe {times} {
  set sorted [lsort -real $times]
  set sum 0.0
  foreach time $sorted {
    set sum [expr {$sum + $time}]
  }
  format "%d pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" [llength $sorted] [lindex $sorted 0] \
    [lindex $sorted end] [expr {$sum / [llength $sorted]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# clock arrivals at the slow corner
sta::worst_slack_cmd max
set flops {}
set srams {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams $arrival
  } else {
    lappend flops $arrival
  }
}
puts "registers [describe $flops]"
puts "SRAMs     [describe $srams]"

# SRAM input hold
foreach corner {slow fast} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_*" *] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match *CLK $name] || [string match *BIST* $name]} {
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] 0]
    if {$path ne "" && ($worst eq "" || [$path slack] < $worst)} {
      set worst [$path slack]
      set worst_pin $name
    }
  }
  puts [format "SRAM input hold %s: %+.3f ns at %s" $corner [expr {$worst * 1e9}] $worst_pin]
}

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "hold buffers: $hold_buffers"
