# port isolation
# an output port is driven by a buffer of its own beside the pin, whose input net carries at most one other load, a
# buffer toward the internal loads, and an input port drives one buffer alone. Without it the last flop of a scan chain
# drove 0.241 pF inside the partition as well as the pin, and flat timing read its path 0.228 ns slower than the
# abstract did (runs/acq_engine_signoff.rst)

# hold repair may put a delay cell first on an input
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_faults {} {
  set block [ord::get_db_block]
  set faults {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$bterm getName]
    set drivers [net_driver $net]
    set loads [net_loads $net]
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {[llength $drivers] == 1 && [is_tie [[lindex $drivers 0] getInst]] && ![llength $loads]} {
        continue
      }
      if {[llength $drivers] != 1 || ![is_buffer [[lindex $drivers 0] getInst]] || [llength $loads]} {
        lappend faults "$name: port net has [llength $drivers] drivers and [llength $loads] internal loads"
        continue
      }
      set buffer [[lindex $drivers 0] getInst]
      set input [[$buffer findITerm A] getNet]
      set others [lsearch -all -inline -not -exact [net_loads $input] [$buffer findITerm A]]
      if {[llength $others] > 1 || ([llength $others] == 1 && ![is_buffer [[lindex $others 0] getInst]])} {
        lappend faults "$name: port buffer [$buffer getName] shares its input with [llength $others] loads"
      }
    } else {
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        lappend faults "$name: port net has [llength $loads] loads"
      }
    }
  }
  return $faults
}

proc new_buffer {master prefix x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_x]
  [$inst findITerm X] connect $net
  return $inst
}

proc bterm_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc isolate_ports {master} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set drivers [net_driver $net]
    set loads [net_loads $net]
    lassign [bterm_location $bterm] pin_x pin_y

    if {[$bterm getIoType] ne "OUTPUT"} {
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        continue
      }
      set buffer [new_buffer $master port_input $pin_x $pin_y]
      foreach load $loads {
        $load disconnect
        $load connect [[$buffer findITerm X] getNet]
      }
      [$buffer findITerm A] connect $net
      incr added
      continue
    }

    # output port buffer
    # a constant output keeps its own tie cell
    if {[llength $drivers] != 1} {
      error "[$bterm getName] has [llength $drivers] drivers"
    }
    if {[is_tie [[lindex $drivers 0] getInst]] && ![llength $loads]} {
      continue
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![is_buffer $buffer] || [llength $loads]} {
      set buffer [new_buffer $master port_output $pin_x $pin_y]
      $bterm disconnect
      $bterm connect [[$buffer findITerm X] getNet]
      [$buffer findITerm A] connect $net
      incr added
    }

    # internal loads behind a buffer of their own
    set input [[$buffer findITerm A] getNet]
    set others [lsearch -all -inline -not -exact [net_loads $input] [$buffer findITerm A]]
    if {[llength $others] == 0 || ([llength $others] == 1 && [is_buffer [[lindex $others 0] getInst]])} {
      continue
    }
    set driver [net_driver $input]
    if {[llength $driver] != 1} {
      error "the input of [$buffer getName] has [llength $driver] drivers"
    }
    lassign [[[lindex $driver 0] getInst] getLocation] x y
    set isolation [new_buffer $master port_isolation $x $y]
    foreach load $others {
      $load disconnect
      $load connect [[$isolation findITerm X] getNet]
    }
    [$isolation findITerm A] connect $input
    incr added
  }
  return $added
}
