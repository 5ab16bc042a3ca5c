source flow/acq_corr/settings.tcl
source flow/common/views.tcl
source flow/acq_corr/ports.tcl

read_db $build_dir/3_3_detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SRAM clock pins off the tree
# the tree builder gives macros a tree of their own, so the SRAMs are hung on the register tree afterwards
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_CLK $pin] && ![string match *BIST* $pin] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks [$inst getName] $iterm
      $iterm disconnect
    }
  }
}

# tree
# the kit's fanout limit of 8 holds on clock nets too
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets

# taps on the register tree
# a clock gate or SRAM pin is moved to the register tree's net, near it and with room under the fanout limit, whose
# arrival comes closest to the one it needs
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc tap_nets {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_*core_clk_i_regs [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      lappend taps [list $net [arrival [$inst getName]/X] {*}[$inst getLocation]]
    }
  }
  return $taps
}

proc taps_near {iterm reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [location $iterm] x y
  set near {}
  foreach tap [tap_nets] {
    lassign $tap net time tap_x tap_y
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance <= $reach} {
      lappend near [list $net $time $distance]
    }
  }
  return $near
}

proc move_to_tap {iterm wanted} {
  global tap_distance
  set best ""
  set best_cost 0
  foreach tap [taps_near $iterm $tap_distance] {
    lassign $tap net time distance
    set cost [expr {abs($time - $wanted) + 0.0005 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tap for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
  $iterm connect $best
  return $best
}

proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set free_sinks [sinks_below [$block findNet core_clk_i_regs]]
set register_arrival [mean_arrival $free_sinks]
puts [format "core registers on the free tree: %d, mean arrival %.3f ns" [llength $free_sinks] $register_arrival]

# the gates' own tree is left without loads
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# clock nets over the fanout limit
# the builder leaves up to 16 loads on a gated tree's first buffer, so such a buffer is cloned and its loads are split
# between the two by location
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list [lindex [location $iterm] 0] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set split [odb::dbNet_create $block "[$net getName]_split"]
  $split setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm X] connect $split
  set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    set iterm [lindex $load 1]
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $split
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  puts "[$net getName]: [llength $loads] loads, [llength $moved] moved to [$clone getName]"
}

# gate taps
# in release 1.0 the record gate's 59 registers came out 0.29 ns behind the free tree, because the nearest taps
# within reach were all low in the tree. Each gate now tries the taps up to gate_tap_distance away whose arrival
# predicts its registers best, and keeps the one at which its registers, measured with the gate's own subtree,
# come closest to the free tree's mean.
estimate_parasitics -placement
foreach gate $gates {
  set name [$gate getName]
  set clock_pin [$gate findITerm CLK]
  set gated [sinks_below [[$gate findITerm GCLK] getNet]]
  set first [lindex [lsort -real -index 1 [tap_nets]] 0]
  $clock_pin connect [lindex $first 0]
  estimate_parasitics -placement
  set below [expr {[mean_arrival $gated] - [lindex $first 1]}]
  $clock_pin disconnect

  set candidates [lmap tap [taps_near $clock_pin $gate_tap_distance] {
    lassign $tap net time distance
    list $net [expr {abs($time + $below - $register_arrival)}]
  }]
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$gate_tap_trials - 1}]] {
    set net [lindex $candidate 0]
    $clock_pin connect $net
    estimate_parasitics -placement
    set error [expr {[mean_arrival $gated] - $register_arrival}]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
    $clock_pin disconnect
  }
  $clock_pin connect $best
  puts [format "%s on %s, %d registers %+.3f ns from the free tree" $name [$best getName] [llength $gated] $best_error]
}
estimate_parasitics -placement

# early leaves
# the builder hangs a few registers on a net one level above the leaves, 0.17 ns ahead of the rest in release 1.0,
# so registers that arrive that far early get a buffer of their own level
set register_arrival [mean_arrival $free_sinks]
set early_leaves 0
foreach net [$block getNets] {
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      lappend registers "[[$iterm getInst] getName]/CLK"
    }
  }
  if {$driver eq "" || ![string match clkbuf_*core_clk_i_regs* [$driver getName]] || ![llength $registers]} {
    continue
  }
  set lead [expr {$register_arrival - [mean_arrival $registers]}]
  if {$lead < $early_leaf_limit} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $registers {
    lassign [[[ord::get_db_block] findInst [file dirname $pin]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set name early_leaf_$early_leaves
  insert_buffer -buffer_cell $cts_leaf_buffer -load_pins [lmap pin $registers {get_pins $pin}] \
    -location [list [expr {$sum_x / [llength $registers] / double($dbu)}] [expr {$sum_y / [llength $registers] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_x
  puts [format "%s: %d registers %.3f ns early, given %s" [$net getName] [llength $registers] $lead $name]
  incr early_leaves
}
estimate_parasitics -placement

# SRAMs ahead of their read registers
dict for {name pins} $sram_clocks {
  set inst [$block findInst $name]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend registers "[[$load getInst] getName]/CLK"
      }
    }
  }
  set wanted [expr {[mean_arrival $registers] - $sram_clock_early}]
  foreach iterm $pins {
    set net [move_to_tap $iterm $wanted]
    puts [format "%s/%s on %s, wanted %.3f ns, %d read registers at %.3f ns" $name [[$iterm getMTerm] getName] \
      [$net getName] $wanted [llength $registers] [expr {$wanted + $sram_clock_early}]]
  }
}

# port buffers
puts "port buffers added: [isolate_ports $port_buffer]"

# constraints with the tree
# port budgets count from the mean arrival at the registers, which only the built tree gives
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file

# timing repair
# setup and hold are repaired at both corners in one pass each, with margins for routing and extraction
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack
foreach corner $timing_corners {
  report_clock_latency -clocks {core_clk ring_clk} -scenes $corner -include_internal_latency
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# spare flops
# the tree builder stops on an untouchable register, so the flops are frozen only now
source flow/common/spare_list.tcl
freeze_spare_flops

write_db $build_dir/4_1_cts.odb
