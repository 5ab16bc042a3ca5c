source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/4_1_cts.odb

# functional constraints with the tree
# port budgets count from the register nearest the mean arrival, so the constraints are read once, with the tree,
# and follow that register through every delay added below, and the repairs work where scan_en_i is held as
# sign-off holds it
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# clock wires at Metal5's resistance and capacitance
# with the platform's clock wire values the estimate put the top's registers 1.5 ns and the partition pins 1.0 ns
# later than extraction did after routing, which left the partitions' registers 0.6 ns behind the top's. Metal5's
# values leave an error of 0.16 ns between the two.
set_wire_rc -clock -layer Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lmap index {0 1 2 3} {$block findInst u_corr$index}]
set core_root [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]
set branch_root [$block findInst core_clk_partitions]
lassign [[$block findInst u_core_clock_mux.u_cell] getLocation] mux_x mux_y

# pins left off the tree
# the SRAM clock pins and the forwarded clock's port buffer, which the previous stage left without a net
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_CLK $pin] && ![string match *BIST* $pin] && [$iterm getNet] eq "NULL"} {
      dict lappend sram_clocks [$inst getName] $iterm
    }
  }
}
set forward_buffer [[lindex [[[$block findBTerm core_clk_o] getNet] getITerms] 0] getInst]
set forward_input [$forward_buffer findITerm A]
if {[$forward_input getNet] ne "NULL"} {
  error "the port buffer of core_clk_o is already on a net"
}

# partition branch
clock_tree_synthesis -clk_nets [[[$branch_root findITerm X] getNet] getName] -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -no_insertion_delay

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/acq_engine/clock_tree.tcl

# partition clock pin buffers
# each partition clock pin gets a buffer beside it, whose sharp edge the partition's abstract assumes. They are
# placed before routing, so that extraction on the routed wires already sees them when the pins are trimmed.
foreach partition $partitions {
  foreach pin_name {core_clk_i ring_clk_i} {
    set pin [$partition findITerm $pin_name]
    lassign [$pin getAvgXY] found x y
    delay_chain [list $pin] 1 [list $x $y] partition_clock_pin $partition_clock_buffer
  }
}

# branch ends centred
# the builder leaves each last buffer of the branch near one of its two pins, so that the farther pin came 50 ps
# later after routing. Each goes midway between the buffers of its pins.
foreach inst [tree_buffers [[$branch_root findITerm X] getNet]] {
  set pin_buffers {}
  set others 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[string match partition_clock_pin* [[$iterm getInst] getName]]} {
      lappend pin_buffers [$iterm getInst]
    } elseif {![$iterm isOutputSignal]} {
      incr others
    }
  }
  if {$others || ![llength $pin_buffers]} {
    continue
  }
  set xs [lmap buffer $pin_buffers {lindex [$buffer getLocation] 0}]
  set ys [lmap buffer $pin_buffers {lindex [$buffer getLocation] 1}]
  $inst setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
}
estimate_parasitics -placement

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}


# partition insertion delay
# the latest arrival inside the partition, as its slow Liberty gives it for the core clock pin
set liberty [open $corr_abstract_dir/${partition_master}_slow.lib]
set text [read $liberty]
close $liberty
if {![regexp {pin\("core_clk_i"\)[^\}]*?(?:\}[^\}]*?)*?max_clock_tree_path[^\(]*\(scalar\) \{\s*values\("([0-9.]+)"\)} \
  $text -> partition_insertion]} {
  error "no max_clock_tree_path for core_clk_i in the partition's slow Liberty"
}

# balance
# the partitions' registers should see the core clock when the top's registers do, so the branch that arrives
# early is delayed by a chain of tree buffers beside the mux


lassign [split_point $core_root $branch_root] register_root branch_input


proc lag {} {
  global core_root partitions partition_insertion
  set registers [mean_arrival [sinks_below $core_root]]
  set pins [tcl::mathfunc::max {*}[lmap partition $partitions {clock_arrival [$partition getName]/core_clk_i}]]
  expr {$pins + $partition_insertion - $registers}
}

# one buffer first, which gives the delay of a stage, then the rest
set lag [lag]
puts [format "partition registers %.3f ns after the top's, with %.3f ns inside the partition" $lag $partition_insertion]
if {$lag > 0} {
  set delayed $register_root
  set side "register tree"
} else {
  set delayed [list $branch_input]
  set side "partition branch"
}

# the register tree is never delayed beyond the insertion limit, less a margin for routing
set clock_insertion_limit 5.1
set clock_insertion_margin 0.3
set wanted [expr {abs($lag)}]
if {$lag > 0} {
  set latest [tcl::mathfunc::max {*}[lmap pin [sinks_below $core_root] {clock_arrival $pin}]]
  set room [expr {$clock_insertion_limit - $clock_insertion_margin - $latest}]
  if {$wanted > $room} {
    puts [format "the register tree has room for %.3f ns of the %.3f ns wanted" $room $wanted]
    set wanted [expr {max(0.0, $room)}]
  }
}
set delay_stage_minimum 0.05
if {$wanted > $delay_stage_minimum} {
  delay_chain $delayed 1 [list $mux_x $mux_y] core_clk_delay $cts_delay_buffer
  estimate_parasitics -placement
  set stage [expr {abs($lag) - abs([lag])}]
  set count [expr {max(0, int(round($wanted / $stage)) - 1)}]
  delay_chain $delayed $count [list $mux_x $mux_y] core_clk_delay $cts_delay_buffer
  puts [format "%s delayed by %d buffers of %.3f ns" $side [expr {$count + 1}] $stage]
}
estimate_parasitics -placement
set register_arrival [mean_arrival [sinks_below $core_root]]
foreach partition $partitions {
  puts [format "%s/core_clk_i at %.3f ns, its registers at about %.3f ns, the top's at %.3f ns" [$partition getName] \
    [clock_arrival [$partition getName]/core_clk_i] \
    [expr {[clock_arrival [$partition getName]/core_clk_i] + $partition_insertion}] $register_arrival]
}

# leaves only
# a branch net high in the tree looked early enough at placement and came out 0.67 ns earlier than the registers
# once extracted, so SRAM pins go only on nets that clock registers
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# taps on the register tree
# a pin is moved to the tree's net, near it and with room under the fanout limit, whose arrival comes closest to
# the one it needs, and the search widens where every leaf nearby is full
proc move_to_tap {iterm wanted} {
  global core_root tap_distance branch_root cts_tap_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set branch [tree_buffers [[$branch_root findITerm X] getNet]]
  lassign [location $iterm] x y
  set best ""
  foreach reach [list $tap_distance [expr {2 * $tap_distance}] [expr {4 * $tap_distance}]] {
    set best_cost 0
    foreach inst [tree_buffers $core_root] {
      set net [[$inst findITerm X] getNet]
      if {[llength [$net getITerms]] > 8 || $inst in $branch || ![drives_registers $net]} {
        continue
      }
      lassign [$inst getLocation] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs([clock_arrival [$inst getName]/X] - $wanted) + 0.0005 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no tap for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
  $iterm connect $best

  # a tap may lie some hundred microns from its new pin, so its buffer takes the largest size for the clock slew
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] ne $cts_tap_buffer} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $cts_tap_buffer]
    }
  }
  return $best
}

# SRAMs ahead of their read registers
dict for {name pins} $sram_clocks {
  set inst [$block findInst $name]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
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

# forwarded clock
# the tracking channels sample the link on core_clk_o, so its edge must leave ahead of the data by their hold. Taken
# at the link registers' leaf, the outputs changed 0.10 ns after it at the fast corner. The port buffer is therefore
# fed from the trunk above the valid register's leaf, through a buffer at the tap so that the wire to the east edge
# does not load the trunk.
set link_registers {}
foreach bterm [$block getBTerms] {
  if {![string match trk_*_o* [$bterm getName]]} {
    continue
  }
  foreach driver [[$bterm getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend link_registers "[$inst getName]/CLK"
      continue
    }
    foreach load [[[$inst findITerm A] getNet] getITerms] {
      if {[$load isOutputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend link_registers "[[$load getInst] getName]/CLK"
      }
    }
  }
}
set link_arrival [mean_arrival $link_registers]

# climb from the valid register's leaf to the first tree net that leads the link registers by the wanted time
set forward_lead 1.6
set valid_register [lindex [[[$block findBTerm trk_valid_o] getNet] getITerms] 0]
foreach load [[[[$valid_register getInst] findITerm A] getNet] getITerms] {
  if {[$load isOutputSignal]} {
    set valid_register [$load getInst]
  }
}
set tap [[$valid_register findITerm CLK] getNet]
while {1} {
  set tap_driver ""
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_driver [$iterm getInst]
    }
  }
  if {$tap_driver eq "" || ![is_tree_buffer $tap_driver]} {
    error "no tree net on the way to [$valid_register getName] leads it by $forward_lead ns"
  }
  if {[clock_arrival [$tap_driver getName]/X] <= $link_arrival - $forward_lead} {
    break
  }
  set tap [[$tap_driver findITerm A] getNet]
}
$forward_input connect $tap
estimate_parasitics -placement
lassign [$tap_driver getLocation] tap_x tap_y
insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [$forward_buffer getName]/A] \
  -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] -buffer_name core_clk_forward \
  -net_name core_clk_forward_x
estimate_parasitics -placement
puts [format "core_clk_o buffer on %s at %.3f ns, %d link registers at %.3f ns" [$tap getName] \
  [clock_arrival [$tap_driver getName]/X] [llength $link_registers] $link_arrival]

# the early edge brings trk_ready_i early as well, so a delay cell behind its port buffer keeps the hold of the
# registers that take it
set ready_buffer [[lindex [[[$block findBTerm trk_ready_i] getNet] getITerms] 0] getInst]
set ready_loads {}
foreach iterm [[[$ready_buffer findITerm X] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ready_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
lassign [$ready_buffer getLocation] ready_x ready_y
insert_buffer -buffer_cell $ring_delay_cell -load_pins $ready_loads \
  -location [list [expr {double($ready_x) / $dbu}] [expr {double($ready_y) / $dbu}]] -buffer_name trk_ready_delay \
  -net_name trk_ready_delay_x
estimate_parasitics -placement

# registers on long tree nets
# the builder hangs some registers and lockup latches on a tree net that spans several hundred microns (a cluster
# with one far member, or a leaf that took an SRAM clock pin), where the clock slew at the typical corner came out
# over 150 ps. A buffer of their own in series clocked them a stage late, as the latest pins of the tree, so the far
# ones move to a new leaf beside them instead. It hangs on the net that drives the long leaf, or on the long branch
# net itself, which keeps them at the depth of the registers around them.
set branch_span_limit 300.0
set new_leaves {}

# nets that drive leaves, where a new leaf would sit at the depth of the others
proc leaf_parents {root} {
  set found {}
  foreach inst [tree_buffers $root] {
    set parent [[$inst findITerm A] getNet]
    if {[drives_registers [[$inst findITerm X] getNet]] && $parent ni $found} {
      lappend found $parent
    }
  }
  return $found
}

proc load_count {net} {
  llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 0]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
}

foreach root [list $core_root [[$block findBTerm ring_clk_i] getNet] \
  [[[$block findInst u_sample_clock_mux.u_cell] findITerm X] getNet]] {
  set parents [leaf_parents $root]
  foreach inst [tree_buffers $root] {
    set net [[$inst findITerm X] getNet]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $branch_span_limit * $dbu} {
      continue
    }
    set source $net
    if {![llength [tree_buffers $net]]} {
      set source [[$inst findITerm A] getNet]
    }
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {CLK GATE_N} || [[$load getMaster] isBlock]} {
        continue
      }
      lassign [$load getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $branch_span_limit * $dbu / 2} {
        continue
      }

      # a new leaf nearby with room, else one more leaf on the source or, when that is full, on the nearest net
      # that drives leaves
      set leaf ""
      foreach candidate $new_leaves {
        lassign $candidate leaf_net leaf_x leaf_y leaf_root
        if {$leaf_root eq $root && abs($x - $leaf_x) + abs($y - $leaf_y) < $cts_cluster_diameter * $dbu
            && [load_count $leaf_net] < $cts_cluster_size} {
          set leaf $leaf_net
          break
        }
      }
      if {$leaf eq ""} {
        set parent $source
        if {[load_count $source] >= 8} {
          set parent ""
          foreach candidate $parents {
            lassign [driver_location $candidate] parent_x parent_y
            set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
            if {[load_count $candidate] < 8 && ($parent eq "" || $distance < $best)} {
              set parent $candidate
              set best $distance
            }
          }
        }
        if {$parent eq ""} {
          error "no room under the fanout limit for a leaf beside [$load getName]"
        }
        set name clock_leaf_[llength $new_leaves]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] $name]
        set leaf [odb::dbNet_create $block ${name}_x]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_leaves [list $leaf $x $y $root]
      }
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}
global_connect
puts "registers on long tree nets moved to [llength $new_leaves] new leaves"
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# timing repair
# setup and hold are repaired at both corners, with margins for routing and extraction
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $timing_corners {
  report_clock_latency -clocks {core_clk sample_clk ring_clk} -scenes $corner -include_internal_latency
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# spare flops
# the tree builder stops on an untouchable register, so the flops are frozen only now
source flow/common/spare_list.tcl
freeze_spare_flops

write_db $build_dir/4_2_balance.odb
