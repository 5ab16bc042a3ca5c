source flow/acq_corr/settings.tcl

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

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# utilization
# the outline holds the synthesized netlist at the target, and scan flops (about 2.2 points) and repair buffers (1 to
# 1.5 points) come on top, so the placed partition stands up to 4 points above the target and 1 below for rounding.
# The spare cells are a reserve of their own and are counted apart.
set cell_area 0.0
set spare_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {$utilization >= $core_utilization - 1.0 && $utilization <= $core_utilization + 4.0}] \
  [format "%.1f%% of %.0f um2, target %.0f%% placed, 1 point below to 4 above, spare cells %.1f%% more" $utilization \
    $core_area $core_utilization [expr {100.0 * $spare_area / $core_area}]]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# pin sides
# every signal pin on the south edge, in its middle half, on the settings' layer
set outside 0
set off_middle 0
set wrong_layer 0
set quarter [expr {[$die dx] / 4}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        incr outside
      }
      if {[$box xMin] < [$die xMin] + $quarter || [$box xMax] > [$die xMax] - $quarter} {
        incr off_middle
      }
      if {[[$box getTechLayer] getName] ne $signal_pin_layer} {
        incr wrong_layer
      }
    }
  }
}
verdict pin-sides [expr {$outside == 0 && $off_middle == 0 && $wrong_layer == 0}] \
  "$outside pins off the south edge, $off_middle outside its middle half, $wrong_layer not on $signal_pin_layer"

# macro orientation
# a macro faces where its signal pins lie, seen from its centre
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

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set master [[$macro getMaster] getName]
  set faces [facing $macro]
  if {$master eq $bank_master} {
    if {([$box xMin] + [$box xMax]) / 2.0 < $middle} {
      set ok [expr {[$box xMin] - [$core xMin] < $site && $faces eq "east"}]
      set wanted "on the west edge facing east"
    } else {
      set ok [expr {[$core xMax] - [$box xMax] < $site && $faces eq "west"}]
      set wanted "on the east edge facing west"
    }
  } elseif {$master eq $twiddle_master} {
    set ok [expr {[$core yMax] - [$box yMax] < $row && $faces eq "south"}]
    set wanted "on the north edge facing south"
  } else {
    set ok 0
    set wanted "no macro of this kind"
  }
  verdict orientation $ok "$name [$macro getOrient] faces $faces, wanted $wanted"
}

# read registers
# every SRAM output is registered beside its pin, at most 20 um beyond the keep-out
set farthest 0.0
set read_registers 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set box [[$load getInst] getBBox]
      set dx [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
      set farthest [expr {max($farthest, [microns [expr {$dx + $dy}]])}]
      incr read_registers
    }
  }
}
verdict read-registers [expr {$read_registers > 0 && $farthest <= $macro_halo + 20.0}] \
  [format "%d loads of SRAM outputs, the farthest %.1f um from its pin" $read_registers $farthest]

# routing layers
# signals stay on Metal1 to Metal5, the grid uses Metal1 rails, Metal5 and TopMetal1, and supply pins are TopMetal1
set top_routing [$tech findLayer Metal5]
set ok [expr {[[$tech findLayer $max_signal_layer] getRoutingLevel] <= [$top_routing getRoutingLevel] &&
              [[$tech findLayer $signal_pin_layer] getRoutingLevel] <= [$top_routing getRoutingLevel]}]
verdict signal-layers $ok "signals $min_signal_layer to $max_signal_layer, pins on $signal_pin_layer"

set grid_shapes {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict incr grid_shapes [[$sbox getTechLayer] getName]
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
set strays [lsearch -all -inline -not -exact [dict keys $grid_shapes] Metal1]
set strays [lsearch -all -inline -not -regexp $strays {^(Metal5|TopMetal1)$}]
verdict grid-layers [expr {![llength $strays] && [dict exists $grid_shapes Metal5] && [dict exists $grid_shapes TopMetal1]}] \
  "straps on [join [lsort [dict keys $grid_shapes]] {, }]"
verdict supply-pins [expr {[dict keys $supply_pin_layers] eq $supply_pin_layer}] \
  "supply pins on [join [dict keys $supply_pin_layers] {, }]"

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
