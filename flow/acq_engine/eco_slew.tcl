source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl
source flow/acq_engine/reroute.tcl
source flow/common/slow_edges.tcl
source flow/acq_engine/block_loads.tcl

read_db $build_dir/5_4_eco_shift.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# last electrical repair on the routed wires
# the ECO rounds repair slew and capacitance and then route every net again, so a net that the new route made longer
# keeps its old driver: in run 6 an SRAM data input came out at 0.652 ns against its limit of 0.595 ns, where this
# flow's extraction read 0.587 ns. This round repairs on the final wires with a margin of 20%, which covers that
# difference, and routes again only the nets of the cells that it adds or resizes. The test inputs are freed from
# case analysis, since sign-off judges the slew on their nets as well. The parasitics come from a session of their
# own, since extraction rewrites the router's patches into wires that the detailed router then refuses (DRT-1010).
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_mode_i scan_en_i}]
set spef $build_dir/5_4_eco_shift.spef
exec env SPEF_DB=$build_dir/5_4_eco_shift.odb SPEF_OUT=$spef TOP_BUILD=$build_dir \
  openroad -exit -no_init -threads [thread_count] flow/acq_engine/write_spef.tcl >@ stdout 2>@ stderr
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [instance_masters]

# the global router follows every change from here on, so that the nets that repair creates get routes as well;
# started after the repair, it left those nets open (six in the first run of this stage)
global_route -start_incremental -congestion_report_file $build_dir/reports/5_5_eco_slew_congestion.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_slow_edges $slow_edge_target $slow_edge_macro_target $slow_edge_buffer

# SRAM inputs
# repair judges a net by its driver's slew, and on a long wire to an SRAM input the slew grows along the wire: the
# pin of run 6 read 0.587 ns here after repair had passed it. Each SRAM input over the target gets a buffer beside
# its pin, which leaves the long wire to the buffer's input, whose limit is four times higher.
set sram_slew_target 0.45
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $sram_slew_target} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name sram_slew_buffer_$sram_buffers
    puts [format "%s: %.3f ns, buffered by %s" [get_full_name $pin] $slew $name]
    insert_buffer -buffer_cell $sram_slew_buffer -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_x
    incr sram_buffers
  }
}

# partition clock pins
# the balance stage gave each partition clock pin a buffer beside it and centred the branch ends between their pins,
# so that the four core clock pins arrive together. On the extracted wires each earlier pin then gets delay buffers
# ahead of its own buffer until it lies within half a buffer's delay of the latest.
source flow/acq_engine/clock_tree.tcl
set partitions [lmap index {0 1 2 3} {$block findInst u_corr$index}]
set latest [tcl::mathfunc::max {*}[lmap partition $partitions {clock_arrival [$partition getName]/core_clk_i}]]
set stage_delay ""
foreach partition $partitions {
  set pin_name [$partition getName]/core_clk_i
  set pin_buffer ""
  foreach iterm [[[$partition findITerm core_clk_i] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_buffer [$iterm getInst]
    }
  }
  set buffer_input [$pin_buffer findITerm A]
  lassign [$pin_buffer getLocation] x y
  set before [clock_arrival $pin_name]
  set added 0
  while {$added < 4} {
    set lag [expr {$latest - [clock_arrival $pin_name]}]
    if {$lag < ($stage_delay eq "" ? 0.015 : $stage_delay / 2)} {
      break
    }

    # ahead of the pin's own buffer, so that the pin keeps its edge; insert_buffer appends a number to the name
    set name partition_clock_delay_$added
    set source [$buffer_input getNet]
    insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins [$pin_buffer getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_x
    set now [clock_arrival $pin_name]
    if {$stage_delay eq ""} {
      set stage_delay [expr {$now - ($latest - $lag)}]
    }

    # a buffer that leaves the pin further from the latest than before comes out again
    if {abs($latest - $now) >= $lag} {
      set delayed [$buffer_input getNet]
      foreach iterm [$delayed getITerms] {
        if {[$iterm isOutputSignal]} {
          set delay [$iterm getInst]
        }
      }
      $buffer_input disconnect
      $buffer_input connect $source
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      break
    }
    incr added
  }
  puts [format "%s at %.3f ns, %d delay buffers, now %.3f ns (latest %.3f ns, a buffer %.3f ns)" $pin_name $before \
    $added [clock_arrival $pin_name] $latest [expr {$stage_delay eq "" ? 0.0 : $stage_delay}]]
}

# early leaves
# the last branch level spans up to 1 mm, and after routing its far leaves came 0.12 ns behind its near ones, which
# the estimate before routing does not show. On the extracted wires every leaf of the top's registers whose registers
# lead their mean by more than leaf_trim_lead gets a delay buffer, about 0.08 ns, which is more than the largest lead
# of the release 1.0 run. A leaf without an SRAM gets it ahead of its own buffer. On a leaf with an SRAM clock pin the
# buffer drives the leaf's other sinks, and the SRAM stays on the leaf buffer and keeps the early clock that its input
# hold needs; in the release 1.1 run the read registers on the twiddle SRAM's leaf led the mean by 0.137 ns, the
# earliest top registers. The leaf buffer stays the common point of the SRAM and its read registers. The leaf of the
# forwarded clock is left alone, since that tap was placed for the tracking link.
set core_root [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set branch [tree_buffers [[[$block findInst core_clk_partitions] findITerm X] getNet]]
set forward_net [[[[lindex [[[$block findBTerm core_clk_o] getNet] getITerms] 0] getInst] findITerm A] getNet]
set leaves {}
set all_registers {}
foreach inst [tree_buffers $core_root] {
  set net [[$inst findITerm X] getNet]
  if {$inst in $branch || $net eq $forward_net} {
    continue
  }
  set registers {}
  set sinks {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
      continue
    }
    lappend sinks $pin
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $pin
    }
  }
  if {[llength $registers]} {
    lappend leaves [list $inst $registers $macros $sinks]
    lappend all_registers {*}$registers
  }
}
set register_mean [mean_arrival $all_registers]
set trimmed 0
foreach leaf $leaves {
  lassign $leaf inst registers macros sinks
  set lead [expr {$register_mean - [mean_arrival $registers]}]
  if {$lead < $leaf_trim_lead} {
    continue
  }
  lassign [$inst getLocation] x y
  set name leaf_trim_$trimmed
  if {$macros} {
    # one name at a time, since a list of names escapes the bus brackets of the register names a second time
    set load_pins [lmap sink $sinks { get_pins $sink }]
    set where "beside the leaf buffer, ahead of its [llength $sinks] sinks other than the SRAM"
  } else {
    set load_pins [get_pins [$inst getName]/A]
    set where "ahead of the leaf buffer"
  }
  insert_buffer -buffer_cell $cts_delay_buffer -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_x
  puts [format "%s: %d registers %.3f ns ahead of the mean, given %s %s" [[[$inst findITerm X] getNet] getName] \
    [llength $registers] $lead $name $where]
  incr trimmed
}
puts [format "leaves trimmed: %d of %d, register mean %.3f ns" $trimmed [llength $leaves] $register_mean]

reroute_changed $masters $build_dir/reports/5_5_eco_slew

# second pass on the new wires, at the slow corner's extraction
# repair_design judges the nets that it adds by its own estimate, which in the partition left an SRAM address pin at
# 0.693 ns against its 0.595 ns
write_db $build_dir/5_5_eco_slew_first.odb
set spef $build_dir/5_5_eco_slew_first_slow.spef
exec env SPEF_DB=$build_dir/5_5_eco_slew_first.odb SPEF_OUT=$spef SPEF_CORNER=slow TOP_BUILD=$build_dir \
  openroad -exit -no_init -threads [thread_count] flow/acq_engine/write_corner_spef.tcl >@ stdout 2>@ stderr
read_spef $spef
set masters [instance_masters]
global_route -start_incremental -congestion_report_file $build_dir/reports/5_5_eco_slew_second_congestion.rpt
repair_slow_edges $slow_edge_target $slow_edge_macro_target $slow_edge_buffer
repair_block_loads $slow_edge_buffer
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
reroute_changed $masters $build_dir/reports/5_5_eco_slew_second

write_db $build_dir/5_5_eco_slew.odb
