# metal-only change of function on a routed database
# the patch is a tab-separated file, one pin a row: instance, pin, the net that the pin is on now ("tie" for a spare's
# input on its group's tie cell, "open" for a spare's unconnected output), the net that it goes to (a name that
# starts with eco_ is a net that the patch makes), the row's part in the change, and the registers that it serves;
# rows starting with # are comments. Each row's present net is checked before anything changes, so a patch written
# for another database stops here. No cell is added, removed, moved or resized: only connections change.

proc eco_read_patch {path} {
  set rows {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      close $file
      error "eco patch $path line $number: [llength $fields] fields, wanted 6"
    }
    lappend rows [concat $number $fields]
  }
  close $file
  if {![llength $rows]} {
    error "eco patch $path: no rows"
  }
  return $rows
}

# net that a tie cell drives, as the spare groups tie their inputs
proc eco_is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# checks every row against the database, then makes the connections; returns the nets whose pins changed
proc eco_apply_patch {path} {
  set block [ord::get_db_block]
  set rows [eco_read_patch $path]
  set errors 0
  set plan {}
  foreach row $rows {
    lassign $row number inst_name pin_name from to function registers
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      puts "FAIL eco line $number: no instance $inst_name"
      incr errors
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      puts "FAIL eco line $number: no pin $pin_name on $inst_name ([[$inst getMaster] getName])"
      incr errors
      continue
    }
    set net [$iterm getNet]
    if {$from eq "open"} {
      if {$net ne "NULL"} {
        puts "FAIL eco line $number: $inst_name/$pin_name is on [$net getName], wanted open"
        incr errors
      }
    } elseif {$from eq "tie"} {
      if {$net eq "NULL" || ![eco_is_tie_net $net]} {
        puts "FAIL eco line $number: $inst_name/$pin_name is not on a tie cell"
        incr errors
      }
    } elseif {$net eq "NULL" || [$net getName] ne $from} {
      set now [expr {$net eq "NULL" ? "open" : [$net getName]}]
      puts "FAIL eco line $number: $inst_name/$pin_name is on $now, wanted $from"
      incr errors
    }
    if {![string match eco_* $to] && [$block findNet $to] eq "NULL"} {
      puts "FAIL eco line $number: no net $to"
      incr errors
    }
    lappend plan [list $inst $iterm $to]
  }
  if {$errors} {
    error "eco patch $path: $errors rows do not match the database"
  }

  set touched {}
  foreach step $plan {
    lassign $step inst iterm to
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    set net [$block findNet $to]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $to]
      $net setSigType SIGNAL
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched $to $net
  }

  # every net that the patch made has one driver and a load
  foreach step $plan {
    set to [lindex $step 2]
    if {![string match eco_* $to]} {
      continue
    }
    set net [$block findNet $to]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1 || $loads < 1} {
      error "eco patch $path: net $to has $drivers drivers and $loads loads"
    }
  }
  puts "eco patch $path: [llength $rows] pins connected again, [dict size $touched] nets changed"
  return [dict values $touched]
}

# the changed nets routed again, with every other wire kept; antennas are repaired by a change of layer on the wire
# alone (no diode)
proc eco_route {nets report_prefix} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
  set route_options [list -output_drc ${report_prefix}_drc.rpt -verbose 1]
  detailed_route {*}$route_options
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -jumper_only -ratio_margin 10
    detailed_route {*}$route_options
  }
  check_antennas -report_file ${report_prefix}_antennas.rpt
}

# the patch's rows as a readable report: each spare with its function, the nets that it joins and leaves
proc eco_report_patch {path out} {
  set rows [eco_read_patch $path]
  set file [open $out w]
  puts $file "# generated by flow/common/eco_patch.tcl from $path"
  puts $file "instance\tmaster\tpin\tfrom\tto\tfunction\tregisters\tx_um\ty_um"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row $rows {
    lassign $row number inst_name pin_name from to function registers
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    puts $file [join [list $inst_name [[$inst getMaster] getName] $pin_name $from $to $function $registers \
      [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] "\t"]
  }
  close $file
}

# no global routing capacity on the layers above the given one, up to the top signal layer
proc eco_block_layers_above {layer top} {
  set tech [ord::get_db_tech]
  set first [expr {[[$tech findLayer $layer] getRoutingLevel] + 1}]
  set last [[$tech findLayer $top] getRoutingLevel]
  foreach candidate [$tech getLayers] {
    set level [$candidate getRoutingLevel]
    if {$level >= $first && $level <= $last} {
      set_global_routing_layer_adjustment [$candidate getName] 1.0
    }
  }
}

# the stage 7_eco of a level (doc/plan.rst, section Release 1.3 change in metal only): the base's final database
# gets the patch's connections, and only the nets whose pins changed are routed again; no cell is added, removed,
# moved or resized, and no fill, tie or diode is added
proc eco_revision_stage {patch} {
  global build_dir platform_dir min_signal_layer max_signal_layer
  read_db $build_dir/6_final.odb
  source $platform_dir/setRC.tcl
  # the new routes stay below Metal5, which the base's routing keeps as it is: the global router gets no capacity
  # above Metal4, while the routing range stays the base's, since the detailed router refuses the untouched nets'
  # old guides above Metal4 otherwise (DRT-0155)
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  eco_block_layers_above Metal4 $max_signal_layer

  global_route -start_incremental
  set nets [eco_apply_patch $patch]
  eco_route $nets $build_dir/reports/7_eco
  eco_report_patch $patch $build_dir/7_eco_patch.tsv

  write_db $build_dir/7_eco.odb
  write_def $build_dir/7_eco.def
  write_verilog $build_dir/7_eco.v
}
