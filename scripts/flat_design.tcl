set top_out $::env(FLAT_TOP)
set corr_out $::env(FLAT_CORR)
set partitions {u_corr0 u_corr1 u_corr2 u_corr3}

# partition pins by interface
set interfaces {
  broadcast {bcast_valid_i bcast_round_i bcast_index_i[*] bcast_data_i[*] bcast_ready_o}
  record {rec_valid_o rec_data_o[*] rec_ready_i}
  ring {ring_data_i[*] ring_frame_i ring_data_o[*] ring_frame_o}
  scan {scan_in_i[*] scan_out_o[*]}
  reset {core_rst_ni ring_rst_ni}
}
set view netlist
if {[info exists ::env(FLAT_VIEW)]} {
  set view $::env(FLAT_VIEW)
}
if {$view ni {netlist liberty}} {
  error "no partition view $view"
}
if {$mode ni {func shift}} {
  error "no flat constraints for mode $mode"
}
if {$role ni {slow fast}} {
  error "no flat corner $role"
}
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $role]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]

# inputs
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_libs {}
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set front_end_lib views/rf_frontend/rf_frontend_$role.lib
set top_netlist $top_out/layout/final.v
set corr_netlist $corr_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set corr_spef $corr_out/parasitics/$corner.spef
set sdc flow/constraints/acq_engine.sdc

# partition view
# the liberty view reads the partition's abstract in place of its netlist and parasitics, as the top's sign-off does
if {$view eq "liberty"} {
  set abstract_dir build/acq_corr/abstract
  if {[info exists ::env(FLAT_ABSTRACT)]} {
    set abstract_dir $::env(FLAT_ABSTRACT)
  }
  set corr_lib $abstract_dir/acq_corr_$role.lib
  set corr_views [list $corr_lib]
} else {
  set corr_views [list $corr_netlist $corr_spef]
}

# port delays as the top's sign-off run resolved them, so that each port budget keeps the reference register that
# the top's own registers gave it, where the SDC read flat would average the partitions' registers in as well
set port_delays $top_out/timing/$mode/$corner/effective.sdc

set missing 0
foreach file [list $cell_lib {*}$sram_libs $front_end_lib $top_netlist $top_spef {*}$corr_views $sdc $port_delays] {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    incr missing
  }
}
if {$missing} {
  exit 1
}
puts "top $top_netlist, $top_spef"
puts "partition [join $corr_views {, }]"

# libraries
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_liberty $front_end_lib
if {$view eq "liberty"} {
  read_liberty $corr_lib
}

# netlists
# the partition is read first, so that the top's four instances of it link to its netlist
if {$view eq "netlist"} {
  read_verilog $corr_netlist
}
read_verilog $top_netlist
link_design acq_engine
foreach partition $partitions {
  if {$view eq "liberty"} {
    if {[get_lib_cells -quiet -of_objects [get_cells $partition]] eq ""} {
      error "$partition did not link to the partition's Liberty"
    }
  } elseif {![llength [get_cells -quiet $partition/*]]} {
    error "$partition has no cells, its netlist did not link"
  }
}

# parasitics
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::view eq "netlist"} {
    foreach partition $::partitions {
      read_spef -path $partition $::corr_spef
    }
  }
}
read_parasitics

# constraints
# the port budgets count from the propagated arrival at the registers, so the parasitics are read before the
# constraints, and again after them because a load that the constraints set reaches a net only through a new read
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
source $sdc
set_propagated_clock [all_clocks]
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set delays [open $port_delays]
set delay_count 0
while {[gets $delays line] >= 0} {
  if {[regexp {^set_(input|output)_delay } $line]} {
    eval $line
    incr delay_count
  }
}
close $delays
if {$delay_count == 0} {
  error "no port delays in $port_delays"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# partition crossings in shift
# in shift the partition's own constraints bound the paths between its ring and core trees to 8 ns without hold, on
# data pins alone. Flat, both trees carry ring_clk in shift, so the bounds go on each partition's registers as found
# from its two clock pins. In func the top's bounds between ring_clk and core_clk already cover them
proc tree_registers {pin} {
  set registers {}
  foreach end [get_fanout -from [get_pins $pin] -flat -endpoints_only] {
    if {[get_property $end is_register_clock]} {
      lappend registers $end
    }
  }
  return $registers
}

# the partition's Liberty holds no path between its trees, so the liberty view needs no bounds
if {$mode eq "shift" && $view eq "netlist"} {
  foreach partition $partitions {
    set core_registers [tree_registers $partition/core_clk_i]
    set ring_registers [tree_registers $partition/ring_clk_i]
    set core_data [get_pins -of_objects [get_cells -of_objects $core_registers] -filter "lib_pin_name == D"]
    set ring_data [get_pins -of_objects [get_cells -of_objects $ring_registers] -filter "lib_pin_name == D"]
    puts "$partition: [llength $core_registers] core and [llength $ring_registers] ring clock pins,\
      [llength $core_data] and [llength $ring_data] data pins bounded"
    set_max_delay 8.0 -ignore_clock_latency -from $ring_registers -to $core_data
    set_false_path -hold -from $ring_registers -to $core_data
    set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to $ring_data
    set_false_path -hold -from $core_registers -to $ring_data
  }
}

# parasitic annotation
# a driver without parasitics counts only where its net has a load, and a net whose parasitics stop at a partition
# pin is partially annotated
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all -line {^Found \d+ (unannotated|partially unannotated) drivers?\.$} $text] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  set found {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers?\.$} $line -> kind]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$kind eq ""} {
      error "cannot read report_parasitic_annotation line: $line"
    }
    set pin [sta::get_port_pin_error driver $name]
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && (([$other is_leaf] && [$other is_load]) || [$other is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$kind eq "partially unannotated" || $loads > 0} {
      lappend found "$kind [get_full_name $pin]"
    }
  }
  return $found
}
