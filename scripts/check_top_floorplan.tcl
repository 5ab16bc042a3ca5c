source flow/acq_engine/settings.tcl

set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item ok text} {
  upvar failures failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $text]
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr failures
  }
}

proc microns {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

proc box_area {box} {
  upvar dbu dbu
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master getName] eq $rf_master} {
    set rf $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# utilization
# the top's own cells, SRAMs and front-end macro over the core outside the partition row and its channels. The
# outline holds the synthesized netlist at the target, and scan flops and repair buffers come on top
set row_left [[[lindex $partitions 0] getBBox] xMin]
set row_right [[[lindex $partitions end] getBBox] xMax]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set row_area [expr {[microns [expr {$row_right - $row_left}]] * [microns [expr {$row_top - $row_bottom}]]}]
set own_area 0.0
set spare_area 0.0
foreach inst [concat $cells $srams [list $rf]] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
  } else {
    set own_area [expr {$own_area + [box_area [$inst getBBox]]}]
  }
}
set top_area [expr {[box_area $core] - $row_area}]
set utilization [expr {100.0 * $own_area / $top_area}]
# a tie cell for every constant load and repeaters every 400 um add about a point at the top; the spare cells are a
# reserve of their own and are counted apart
verdict utilization [expr {$utilization >= $top_utilization - 1.0 && $utilization <= $top_utilization + 5.0}] \
  [format "%.1f%% of %.0f um2 outside the partition row, target %.0f%%, 1 point below to 5 above, spare cells %.1f%% more" \
    $utilization $top_area $top_utilization [expr {100.0 * $spare_area / $top_area}]]

# partition row
# four partitions in one row along the north edge, each facing the strip with its pins, plain channels between
set ok [expr {[llength $partitions] == 4}]
foreach inst $partitions {
  set ok [expr {$ok && [[$inst getBBox] yMax] == [$core yMax] && [$inst getOrient] eq "R0"}]
}
verdict partition-row $ok "[llength $partitions] partitions, unturned, on the core's north edge"

set widest 0.0
set intruders 0
set unblocked 0
set channel_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set widest [expr {max($widest, [microns [expr {$x2 - $x1}]])}]
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $row_bottom} {
      incr intruders
    }
  }
  foreach layer $channel_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box xMax] >= $x2 &&
          [$box yMin] <= $row_bottom && [$box yMax] >= $row_top} {
        set covered 1
      }
    }
    if {!$covered} {
      incr unblocked
    }
  }
}
set channel_limit 30.0
verdict channels [expr {$widest <= $channel_limit && $intruders == 0 && $unblocked == 0}] \
  [format "widest %.2f um, limit %.0f um, %d cells in them, %d layers open to signals" \
    $widest $channel_limit $intruders $unblocked]

# front-end macro
set rf_box [$rf getBBox]
verdict rf-corner [expr {[$rf_box xMin] == [$core xMin] && [$rf_box yMin] == [$core yMin] && [$rf getOrient] eq "R0"}] \
  "u_rf [$rf getOrient] at [microns [$rf_box xMin]] [microns [$rf_box yMin]], pins on its north and east faces"

# macro halo
# no cell within the front-end macro's halo, nor within the SRAMs' keep-outs across and above their edges
proc intruders_near {cells macro halo_x halo_y} {
  upvar dbu dbu
  set keep [$macro getBBox]
  set dx [expr {round($halo_x * $dbu)}]
  set dy [expr {round($halo_y * $dbu)}]
  set count 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > [$keep xMin] - $dx && [$box xMin] < [$keep xMax] + $dx &&
        [$box yMax] > [$keep yMin] - $dy && [$box yMin] < [$keep yMax] + $dy} {
      incr count
    }
  }
  return $count
}
set rf_intruders [intruders_near $cells $rf $rf_halo $rf_halo]
set sram_intruders 0
foreach inst $srams {
  incr sram_intruders [intruders_near $cells $inst $sram_halo_x $sram_halo_y]
}
verdict macro-halo [expr {$rf_intruders == 0 && $sram_intruders == 0}] \
  "$rf_intruders cells within $rf_halo um of u_rf, $sram_intruders within the SRAM keep-outs"

# macro orientation
# a macro faces where its signal pins lie, seen from its centre. No SRAM is turned, and every SRAM faces north into the
# logic except the upper RAM of a spectrum pair, which faces the lower one across the register channel
proc facing {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

foreach inst $partitions {
  set faces [facing $inst]
  verdict orientation [expr {$faces eq "south"}] "[$inst getName] [$inst getOrient] faces $faces, wanted south"
}
set sram_order {u_ref_spec u_fft_bank0 u_fft_twiddle u_fft_bank1 u_sig_spec}
set column_x {}
foreach inst $srams {
  set name [$inst getName]
  set faces [facing $inst]
  if {[string match u_*_spec1.* $name]} {
    set wanted south
    set mirrored R0
  } else {
    set wanted north
    set mirrored MX
  }
  set ok [expr {$faces eq $wanted && [$inst getOrient] eq $mirrored}]
  if {$wanted eq "north"} {
    set ok [expr {$ok && [[$inst getBBox] yMin] == [$core yMin]}]
  }
  verdict orientation $ok "$name [$inst getOrient] faces $faces, wanted $wanted"
  set column [regsub {\..*$} [regsub {^(u_(ref|sig)_spec)[01]\.} $name {\1.}] ""]
  dict lappend column_x $column [[$inst getBBox] xMin]
}
set positions [lmap group $sram_order {lindex [dict get $column_x $group] 0}]
set stacked [expr {[llength [lsort -unique [dict get $column_x u_ref_spec]]] == 1 &&
                   [llength [lsort -unique [dict get $column_x u_sig_spec]]] == 1}]
verdict sram-row [expr {$stacked && $positions eq [lsort -integer $positions] && [lindex $positions 0] > [$rf_box xMax]}] \
  "west to east: [join $sram_order {, }], spectrum pairs stacked"

# pin sides
# ring, test and reset ports on the west edge between the macro's halo and the partition row, the reference clock
# on the west edge at the macro, the antenna inputs on the south edge under it, the tracking link on the east edge
# of the strip
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $block $name]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -regexp -- $name {
    {^ref_clk_i$} {
      set ok [expr {[$box xMin] == [$die xMin] && $layer eq "Metal3" &&
                    $y > [$rf_box yMin] && $y < [$rf_box yMax] + round($rf_halo * $dbu)}]
    }
    {^rf_in_[pn]$} {
      set ok [expr {[$box yMin] == [$die yMin] && $layer eq "Metal2" && $x > [$rf_box xMin] && $x < [$rf_box xMax]}]
    }
    {^(trk_|core_clk_o)} {
      set ok [expr {[$box xMax] == [$die xMax] && $layer eq "Metal3" && $y > [$core yMin] && $y < $row_bottom}]
    }
    {^(ring_|scan_|core_rst_ni|sample_rst_ni)} {
      set ok [expr {[$box xMin] == [$die xMin] && $layer eq "Metal3" &&
                    $y > [$rf_box yMax] + round($rf_halo * $dbu) && $y < $row_bottom}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict pin-sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge: [join $misplaced {, }]"

# routing layers
# signals stay on Metal2 to TopMetal1 within the limits' top layer, and TopMetal2 carries only supply, with the
# supply pins on it
set limit_layer TopMetal1
set ok [expr {[[$tech findLayer $max_signal_layer] getRoutingLevel] <= [[$tech findLayer $limit_layer] getRoutingLevel]}]
verdict signal-layers $ok "signals $min_signal_layer to $max_signal_layer, limit $limit_layer"

set supply_pin_layers {}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict set strap_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict supply-pins [expr {[dict keys $supply_pin_layers] eq $supply_layer && [dict exists $strap_layers $supply_layer]}] \
  "supply pins on [join [dict keys $supply_pin_layers] {, }], straps on [join [lsort [dict keys $strap_layers]] {, }]"

# analog supply
# VDDA and VSSA stay nets of their own, fed from pins on the west and south edges
set ok 1
set feeds {}
foreach net_name {VDDA VSSA} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set ok 0
    continue
  }
  set edges {}
  foreach bterm [$net getBTerms] {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
      dict set edges west 1
    }
    if {[$box yMin] == [$die yMin]} {
      dict set edges south 1
    }
  }
  set ok [expr {$ok && [dict exists $edges west] && [dict exists $edges south]}]
  lappend feeds "$net_name [join [lsort [dict keys $edges]] { and }]"
}
verdict analog-supply $ok "feeds: [join $feeds {, }]"

# scan flops
set scan 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
verdict scan-flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain without scan"

if {$failures} {
  error "$failures floorplan checks failed on $database"
}
