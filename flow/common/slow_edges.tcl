# nets whose slowest load edge on the extracted wires is over the target, or over the lower macro target at an SRAM
# repair_design sizes by its own wire estimate, which reads many of these edges well under the extraction. A buffer
# that drives such a net takes the next drive strength, and any other driver gets a buffer beside it for all of its
# loads. Port nets and untouchable nets are left alone.
proc repair_slow_edges {target macro_target buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  set slow {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $macro_target} {
      continue
    }
    if {$slew <= $target && ![dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $slow $name] || [lindex [dict get $slow $name] 0] < $slew} {
      dict set slow $name [list $slew $net]
    }
  }

  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set buffered 0
  dict for {name found} $slow {
    lassign $found slew sta_net
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $stronger $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      puts [format "%s: %.3f ns, %s from %s to %s" $name $slew [$driver getName] $master [dict get $stronger $master]]
      incr resized
      continue
    }
    if {$master eq "sg13g2_buf_16"} {
      continue
    }
    lassign [$driver getLocation] x y
    set loads [get_pins -of_objects $sta_net -filter "direction==input"]
    set buffer_name slow_edge_buffer_$buffered
    insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name ${buffer_name}_x
    puts [format "%s: %.3f ns, %d loads given %s" $name $slew [llength $loads] $buffer_name]
    incr buffered
  }
  puts "slow edges: [dict size $slow] nets over [format %.3f $target] ns, or [format %.3f $macro_target] ns at a macro,\
    $resized drivers resized, $buffered buffered"
}
