set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# clock tree of a flop
# the clock is followed back through buffers to the ring clock port or to one of the test clock muxes, whose
# output net is the root of that tree in every mode
set tree_names [dict create ring_clk_i ring u_core_clock_mux.u_cell core u_sample_clock_mux.u_cell sample]

proc clock_root {inst} {
  upvar tree_names tree_names
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [dict exists $tree_names [$bterm getName]]} {
        return [list [dict get $tree_names [$bterm getName]] $net]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[dict exists $tree_names [$driver getName]]} {
      return [list [dict get $tree_names [$driver getName]] $net]
    }
    set net [pin_net $driver A]
  }
  error "no clock root found for [$inst getName]"
}

# scan flops and synchronizer pairs
# a synchronizer's first stage is stitched straight into its own second stage, so that its output keeps a single
# load and no chain can end on it
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set second_of {}
set paired {}
foreach inst $flops {
  if {![string match *stage1_q* [$inst getName]]} {
    continue
  }
  set next ""
  foreach load [[pin_net $inst Q] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      set next [$load getInst]
    }
  }
  if {$next eq ""} {
    error "synchronizer stage [$inst getName] has no second stage"
  }
  dict set second_of [$inst getName] $next
  dict set paired [$next getName] 1
}

set units {}
set roots {}
foreach inst $flops {
  if {[dict exists $paired [$inst getName]]} {
    continue
  }
  lassign [clock_root $inst] tree root
  dict set roots $tree $root
  set members [list $inst]
  if {[dict exists $second_of [$inst getName]]} {
    lappend members [dict get $second_of [$inst getName]]
  }
  lassign [center $inst] x y
  lappend units [list $x $y $tree $members]
}

# chain ends beside the partitions
# a chain through a partition ends on a top core flop beside the partition's scan output, which then drives the
# port on the west edge. Without it the partition's last flop drove the 3.3 mm to the port from u_corr3, the top's
# worst path in func (-0.084 ns at sign-off), with the partition's clock insertion and clock-to-output on top.
set chain_ends {}
set chain_end_of {}
foreach port [$block getBTerms] {
  if {![string match scan_out_o* [$port getName]]} {
    continue
  }

  # back from the port through buffers to a partition's scan output; the other ports are still tied
  set port_net [$port getNet]
  set net $port_net
  set last ""
  for {set depth 0} {$depth < 8 && $last eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq $partition_master} {
      set last $driver
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {$last eq ""} {
    continue
  }
  set partition [[$last getInst] getName]
  lassign [$last getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach unit $units {
    lassign $unit x y tree members
    if {$tree ne "core" || [llength $members] != 1 || [lsearch -exact $chain_ends $unit] >= 0} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no core flop for the chain end of $partition"
  }
  lappend chain_ends $best
  dict set chain_end_of [$port getName] [list $port_net [lindex $best 3 0]]
  puts [format "%s ends on %s, %.1f um from %s/%s" [$port getName] [[lindex $best 3 0] getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] $partition [[$last getMTerm] getName]]
}
set kept {}
foreach unit $units {
  if {[lsearch -exact $chain_ends $unit] < 0} {
    lappend kept $unit
  }
}
set units $kept

set flop_count [expr {[llength $flops] - [llength $chain_ends]}]
puts "scan: $flop_count flops in [llength $units] units, clock trees [dict keys $roots]"

# chain membership
# the strip is cut into upright slices of equal flop count, one chain a slice from west to east
set units [lsort -integer -index 0 $units]
set slices {}
set chain 0
set filled 0
foreach unit $units {
  set size [llength [lindex $unit 3]]
  if {$filled + $size / 2.0 > ($chain + 1) * double($flop_count) / $scan_chain_count} {
    incr chain
  }
  dict lappend slices $chain $unit
  incr filled $size
}

# nearest neighbour order from a start point
proc order_units {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    lassign $unit x y
  }
  return $ordered
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

file mkdir [file dirname $scan_chain_file]
set report [open $scan_chain_file w]
puts $report "# generated by flow/acq_engine/scan_stitch.tcl"
puts $report "# chain, scan input, scan output, flops, lockup latches, then one line a cell from the input: kind, instance, clock tree"
set scan_enable [$block findNet scan_en_i]
set latch_count 0

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set input [$block findBTerm "scan_in_i\[$chain\]"]
  set output [$block findBTerm "scan_out_o\[$chain\]"]

  # ring flops first, then the sample and the core flops, each group in location order from where the last ended
  lassign [bterm_center $input] x y
  set ordered {}
  foreach tree {ring sample core} {
    set group {}
    foreach unit [dict get $slices $chain] {
      if {[lindex $unit 2] eq $tree} {
        lappend group $unit
      }
    }
    if {[llength $group]} {
      set group [order_units $group $x $y]
      lassign [lindex $group end] x y
      lappend ordered {*}$group
    }
  }

  # links
  set previous_net [$input getNet]
  set previous_tree ""
  set cells {}
  set flops_in_chain 0
  set latches_in_chain 0
  foreach unit $ordered {
    lassign $unit x y tree members
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # lockup latch on the launching tree, open while its clock is low, so that the capturing tree may be late by
      # up to half a shift period
      set name "scan_lockup_$chain\_$latches_in_chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [dict get $roots $previous_tree]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latched
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend cells [list latch $name $previous_tree]
      set previous_net $latched
      incr latches_in_chain
    }
    foreach flop $members {
      [$flop findITerm SCD] connect $previous_net
      [$flop findITerm SCE] connect $scan_enable
      set previous_net [pin_net $flop Q]
      lappend cells [list flop [$flop getName] $tree]
      incr flops_in_chain
    }
    set previous_tree $tree
  }

  # chain end
  # the tie that held the scan output low is replaced by the last flop
  set tie_net [$output getNet]
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  $output connect $previous_net
  odb::dbNet_destroy $tie_net

  puts $report "chain $chain scan_in_i\[$chain\] scan_out_o\[$chain\] $flops_in_chain $latches_in_chain"
  foreach cell $cells {
    puts $report [join $cell " "]
  }
  puts "scan chain $chain: $flops_in_chain flops, $latches_in_chain lockup latches"
  incr latch_count $latches_in_chain
}
close $report

dict for {port_name end} $chain_end_of {
  lassign $end port_net flop
  set port [$block findBTerm $port_name]
  [$flop findITerm SCD] connect $port_net
  [$flop findITerm SCE] connect $scan_enable
  $port disconnect
  $port connect [pin_net $flop Q]
}

puts "scan: $scan_chain_count chains, $latch_count lockup latches, order in $scan_chain_file"
