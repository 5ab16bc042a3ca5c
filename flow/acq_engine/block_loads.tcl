# hardened blocks' outputs over their capacitance limit on the extracted wires
# repair_design judges a wire by its own estimate, and a buffer that it puts far from an SRAM's output pin can leave
# the pin over its Liberty limit on the extracted wires. Every output of a hardened block that the timer, on the
# extracted wires, finds over its limit gets a buffer beside the pin for all of its loads.
proc repair_block_loads {buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::with_output_to_variable report {
    report_check_types -max_capacitance -violators -digits 4
  }
  set buffered 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> inst_name pin_name limit cap]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set sta_pin [sta::find_pin $inst_name/$pin_name]
    set loads [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==input"]
    lassign [$iterm getAvgXY] found x y
    set buffer_name block_load_buffer_$buffered
    insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name $buffer_name -net_name ${buffer_name}_x
    puts [format "%s/%s: %.1f fF, limit %.1f fF, %d loads given %s" $inst_name $pin_name [expr {$cap * 1000.0}] \
      [expr {$limit * 1000.0}] [llength $loads] $buffer_name]
    incr buffered
  }
  puts "block outputs over their capacitance limit: $buffered buffered"
}
