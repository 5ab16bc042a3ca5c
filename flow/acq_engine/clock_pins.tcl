source flow/acq_engine/settings.tcl

# register clock pins at the typical corner
# sign-off holds every register clock pin to 150 ps of transition at the typical corner, while the tree is built and
# repaired against the constraints' 0.4 ns at the slow corner, which a long leaf net can meet while missing the
# other. Each net that brings a register clock pin over 140 ps gets the next stronger buffer as its driver.
set timing_corners typ
source flow/acq_engine/views.tcl
source flow/acq_engine/reroute.tcl

read_db $build_dir/5_9_close_shift_fast.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set spef $build_dir/5_9_close_shift_fast_typ.spef
exec env SPEF_DB=$build_dir/5_9_close_shift_fast.odb SPEF_OUT=$spef SPEF_CORNER=typ TOP_BUILD=$build_dir \
  openroad -exit -no_init -threads [thread_count] flow/acq_engine/write_corner_spef.tcl >@ stdout 2>@ stderr
read_spef $spef
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc_file

set pin_limit 0.140
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set masters [instance_masters]
set drivers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $pin_limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![dict exists $stronger $master]} {
      puts [format "%s: %.3f ns, driver %s (%s) has no stronger buffer, left" [get_full_name $pin] $slew \
        [get_full_name $cell] $master]
      continue
    }
    dict set drivers [get_full_name $cell] [list $cell $master]
    puts [format "%s: %.3f ns, driver %s (%s)" [get_full_name $pin] $slew [get_full_name $cell] $master]
  }
}

global_route -start_incremental -congestion_report_file $build_dir/reports/5_10_clock_pins_congestion.rpt
dict for {name entry} $drivers {
  lassign $entry cell master
  replace_cell $cell [dict get $stronger $master]
  puts "$name: $master to [dict get $stronger $master]"
}
puts "[dict size $drivers] clock drivers made stronger"
reroute_changed $masters $build_dir/reports/5_10_clock_pins

write_db $build_dir/5_10_clock_pins.odb
