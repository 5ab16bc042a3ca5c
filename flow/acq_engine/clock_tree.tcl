# clock arrival
# a rising clock's propagated arrival at the slow corner, in ns, since arrival properties also carry the paths that
# use the clock as data
proc clock_arrival {pin_name {clock_name core_clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] && $corner eq "slow" \
      && $clock eq $clock_name} {
      set found [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock_name arrival at $pin_name"
  }
  return $found
}

# the tree builder's dummy loads are buffers without an output net
proc is_tree_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"}
}

# buffers of a tree below a net
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend found $inst
      lappend found {*}[tree_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend sinks "[$inst getName]/CLK"
    }
  }
  return $sinks
}

proc mean_arrival {pins {clock_name core_clk}} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock_name]}]
  }
  expr {$sum / [llength $pins]}
}

# the net where the tree toward one cell parts from the rest, found from a root down
proc split_point {net target} {
  set toward ""
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$inst eq $target || ([is_tree_buffer $inst] && [reaches [[$inst findITerm X] getNet] $target])} {
      set toward $iterm
    } else {
      lappend others $iterm
    }
  }
  if {![llength $others] && $toward ne "" && [$toward getInst] ne $target} {
    return [split_point [[[$toward getInst] findITerm X] getNet] $target]
  }
  list $others $toward
}

proc reaches {net target} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return 1
    }
    if {![$iterm isOutputSignal] && [is_tree_buffer $inst] && [reaches [[$inst findITerm X] getNet] $target]} {
      return 1
    }
  }
  return 0
}

# a chain of delay cells ahead of some loads of a clock net, at a location in database units
proc delay_chain {loads count location prefix cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign $location x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[llength [get_cells -quiet ${prefix}_*]]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_x
  }
}

# partition clock pins by resizing
# a resized cell keeps its extracted wires, so the arrivals read here hold after routing, where the delay buffers put
# in on the last ECO stage's estimate came out at up to 0.17 ns instead of the 0.10 ns read there. The branch end
# buffers and the pins' delay buffers take, one after another and over a few passes, the size that brings the four
# core clock pins closest together. A trial size cuts the cell's wires even where the first size is kept in the end
# (four opens in the first release 1.1 run), so every cell tried is returned to be routed again.
proc partition_pin_spread {partitions} {
  set times [lmap partition $partitions {clock_arrival [$partition getName]/core_clk_i}]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc trim_partition_pins {partitions end_masters delay_masters} {
  set cells {}
  foreach partition $partitions {
    set net [[$partition findITerm core_clk_i] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_tree_buffer $driver]} {
        break
      }
      set name [$driver getName]
      if {[string match partition_clock_delay* $name]} {
        dict set cells $name [list $driver $delay_masters]
      } elseif {![string match partition_clock_pin* $name]} {
        dict set cells $name [list $driver $end_masters]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set spread [partition_pin_spread $partitions]
  puts [format "partition clock pins within %.3f ns before resizing" $spread]
  for {set pass 0} {$pass < 3} {incr pass} {
    dict for {name cell} $cells {
      lassign $cell inst masters
      set best [[$inst getMaster] getName]
      foreach master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set now [partition_pin_spread $partitions]
        if {$now < $spread - 0.001} {
          set spread $now
          set best $master
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
    }
  }
  dict for {name cell} $cells {
    puts "$name: [[[lindex $cell 0] getMaster] getName]"
  }
  puts [format "partition clock pins within %.3f ns after resizing" $spread]
  return [dict keys $cells]
}
