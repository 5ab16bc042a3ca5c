set level $::env(SLEW_LEVEL)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set database $::env(SLEW_DB)
set parasitics $::env(SLEW_PARASITICS)
set session "$level $mode $corner"

proc fail_session {session message} {
  puts "FAIL  $session: $message"
  exit 1
}

proc timing_arcs_into {pin} {
  set arcs 0
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr arcs
    }
    $edges finish
  }
  return $arcs
}

# views of one corner
switch -- $level {
  partition {
    source flow/acq_corr/settings.tcl
    set timing_corners [list $corner]
    source flow/common/views.tcl
  }
  top {
    source flow/acq_engine/settings.tcl
    set timing_corners [list $corner]
    if {[info exists ::env(SLEW_ABSTRACT)]} {
      set corr_abstract_dir $::env(SLEW_ABSTRACT)
    }
    source flow/acq_engine/views.tcl
  }
  default {
    fail_session $session "no level $level"
  }
}
if {$mode ni {func shift}} {
  fail_session $session "no mode $mode"
}
set inputs [list $database $sdc_file]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    fail_session $session "$file is missing"
  }
}

# limits as the constraints set them
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[all_clocks\]} $constraints -> clock_limit]} {
  fail_session $session "$sdc_file sets no transition limit on the clock paths"
}
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $constraints -> data_limit]} {
  fail_session $session "$sdc_file sets no transition limit on the design"
}

# layout, constraints and wires
read_db $database
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  # wires estimated from placement, only for databases that sign-off has not extracted
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, not extracted"
} else {
  read_spef $parasitics

  # drivers without parasitics, counting only those with loads, since an unloaded output has no wire to extract
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listing \
    partial]} {
    fail_session $session "no parasitic annotation report after reading $parasitics"
  }
  set unannotated 0
  foreach name [split [string trim $listing] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} {
      fail_session $session "the parasitic annotation report names an unknown pin $name"
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr unannotated
          break
        }
      }
      $edges finish
    }
  }
  if {$unannotated + $partial > 0} {
    fail_session $session "[expr {$unannotated + $partial}] loaded drivers have no parasitics in $parasitics"
  }
}

# clock tree
# every pin that a clock source reaches through nets and through the combinational arcs of cells (buffers,
# inverters, gates, muxes, a clock gate's CLK to GCLK), up to the first pins whose arcs only launch or check. Case
# analysis and disabled arcs are not consulted, so branches that this mode deselects or holds still are traced too.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[get_property $clock sources]
}
if {$level eq "top"} {
  # the front-end macro's clock pins start their trees in shift as well, where no clock is created on them
  lappend sources {*}[get_pins {u_rf/core_clk u_rf/sample_clk}]
}
set source_names [lsort -unique [lmap pin $sources {get_full_name $pin}]]
set tree [dict create]
set tree_ends [dict create]
set todo $sources
for {set index 0} {$index < [llength $todo]} {incr index} {
  set pin [lindex $todo $index]
  set name [get_full_name $pin]
  if {[dict exists $tree $name]} {
    continue
  }
  dict set tree $name $pin
  set followed 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend todo [$edge to_pin]
        incr followed
      }
    }
    $edges finish
  }
  if {!$followed && [get_property $pin is_port]} {
    dict incr tree_ends "port $name"
  } elseif {!$followed && [get_property $pin direction] eq "input"} {
    dict incr tree_ends "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  }
}

# doctored copies for the negative run
# transition:PIN:NS forces a slew onto a pin, and weaken:MASTER swaps the tree's buffer with the slowest output edge
# for MASTER in memory
if {[info exists ::env(SLEW_DOCTOR)]} {
  foreach item $::env(SLEW_DOCTOR) {
    lassign [split $item :] kind name value
    switch -- $kind {
      transition {
        foreach vertex [[get_pins $name] vertices] {
          sta::set_annotated_slew $vertex [sta::cmd_scene] max rise_fall [expr {$value * 1e-9}]
        }
        puts "doctored: $value ns forced onto $name"
      }
      weaken {
        set slowest ""
        set slowest_slew 0.0
        dict for {pin_name pin} $tree {
          if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
            continue
          }
          set slew [get_property $pin slew_max]
          if {$slew > $slowest_slew} {
            set slowest $cell
            set slowest_slew $slew
          }
        }
        if {$slowest eq ""} {
          fail_session $session "no buffer on the clock tree to weaken"
        }
        set before [get_property $slowest ref_name]
        replace_cell $slowest $name
        puts [format "doctored: %s changed from %s to %s, output edge %.3f ns before" [get_full_name $slowest] $before \
          $name $slowest_slew]
      }
      default {
        fail_session $session "no doctoring $kind"
      }
    }
  }
}

# slews of every pin and port
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
set worst [dict create clock 0.0 data 0.0]
set worst_pin [dict create clock - data -]
set counts [dict create clock 0 data 0]
set held {}
set unread {}
set ideal {}
set over {}
set clock_alone {}
set tree_cells [dict create]
foreach pin $pins {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![dict exists $tree $name] && [llength [get_property $pin clocks]]} {
    dict set tree $name $pin
    lappend clock_alone $name
  }
  if {![dict exists $tree $name]} {
    if {$slew ne "" && $slew > 0.0} {
      dict incr counts data
      if {$slew > [dict get $worst data]} {
        dict set worst data $slew
        dict set worst_pin data $name
      }
    }
    continue
  }
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $name ni $source_names} {
    dict incr tree_cells [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend held $name
    continue
  }
  if {$slew eq "" || $slew <= 0.0} {
    # a clock source on a macro output that its view drives by no arc starts the tree with an ideal edge
    if {$name in $source_names && [timing_arcs_into $pin] == 0} {
      lappend ideal $name
    } else {
      lappend unread $name
    }
    continue
  }
  dict incr counts clock
  if {$slew > [dict get $worst clock]} {
    dict set worst clock $slew
    dict set worst_pin clock $name
  }
  if {$slew > $clock_limit} {
    lappend over [list $name $slew]
  }
}

# what was read
set cells [lmap {master count} [lsort -stride 2 -index 0 $tree_cells] {format "%s %d" $master $count}]
set ends [lmap {pin count} [lsort -stride 2 -index 0 $tree_ends] {format "%s %d" $pin $count}]
puts "clock tree: [dict size $tree] pins from [join $source_names {, }]"
puts "cells on the tree: [join $cells {, }]"
puts "ends of the tree: [join $ends {, }]"
if {[llength $clock_alone]} {
  puts "carrying a clock but not traced, judged with the tree: [join $clock_alone {, }]"
}
if {[llength $held]} {
  puts "held by case analysis in $mode, no edge to read: [join $held {, }]"
}
if {[llength $ideal]} {
  puts "clock sources with an ideal edge, their views give no transition: [join $ideal {, }]"
}
foreach kind {clock data} {
  set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
  puts [format "worst %s pin: %.3f ns at %s, %d pins read, limit %.3f ns" $kind [dict get $worst $kind] \
    [dict get $worst_pin $kind] [dict get $counts $kind] $limit]
}

set out [open $::env(SLEW_OUT) a]
foreach kind {clock data} {
  if {$kind eq "clock"} {
    set figures [list $clock_limit [llength $held] [llength $unread]]
  } else {
    set figures [list $data_limit 0 0]
  }
  lassign $figures limit held_count unread_count
  puts $out [format "%s\t%s\t%s\t%s\t%d\t%d\t%d\t%.3f\t%.3f\t%s" $level $mode $corner $kind [dict get $counts $kind] \
    $held_count $unread_count [dict get $worst $kind] $limit [dict get $worst_pin $kind]]
}
close $out

# verdict
# data pins are left to sign-off, which holds them to the same constraints; the tree is judged here because the
# timer applies the clock limit only where a clock propagates in the mode at hand
foreach name $unread {
  set reason "the timer gives it none"
  set net [get_nets -quiet -of_objects [dict get $tree $name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[timing_arcs_into $driver] == 0} {
      set reason "its driver [get_full_name $driver] has no timing arc in its view, so no transition"
    }
  }
  puts "FAIL  $session $name: clock tree pin without a slew, $reason"
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry name slew
  puts [format "FAIL  %s %s: %.3f ns, limit %.3f ns" $session $name $slew $clock_limit]
}
if {[dict get $counts clock] == 0} {
  fail_session $session "no clock tree pin has a slew"
}
if {[llength $over] || [llength $unread]} {
  puts [format "FAIL  slews %s: %d clock tree pins over %.3f ns, %d without a slew" $session [llength $over] \
    $clock_limit [llength $unread]]
  exit 1
}
puts [format "PASS  slews %s: worst clock tree pin %.3f ns at %s, limit %.3f ns" $session [dict get $worst clock] \
  [dict get $worst_pin clock] $clock_limit]
