source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_db $build_dir/2_2_macros.odb

# pin order along the south edge, west to east
# the ring enters from the west and leaves to the east like the ring at the top, and the clocks sit in the middle
set pin_groups {
  {ring_frame_i ring_data_i}
  {scan_in_i}
  {scan_mode_i scan_en_i part_id_i}
  {ring_rst_ni ring_clk_i}
  {core_clk_i core_rst_ni}
  {bcast_valid_i bcast_round_i bcast_index_i bcast_data_i bcast_ready_o}
  {rec_valid_o rec_ready_i rec_data_o}
  {scan_out_o}
  {ring_frame_o ring_data_o}
}
set track_pitch 0.48
set pin_pitch [expr {4 * $track_pitch}]
set group_gap [expr {16 * $track_pitch}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ordered {}
foreach group $pin_groups {
  set members {}
  foreach port $group {
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[regsub {\[[0-9]+\]$} [$bterm getName] ""] eq $port} {
        lappend matches [$bterm getName]
      }
    }
    if {![llength $matches]} {
      error "no port $port"
    }
    lappend members {*}[lsort -dictionary $matches]
  }
  lappend ordered $members
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set placed [llength [concat {*}$ordered]]
if {$placed != $signal_ports} {
  error "$placed of $signal_ports signal ports are in a pin group"
}

# centred pin row
set span [expr {($placed - 1) * $pin_pitch + ([llength $ordered] - 1) * $group_gap}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set x [expr {round(($middle - $span / 2) / $track_pitch) * $track_pitch}]
foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer $signal_pin_layer -location [list $x 0] -pin_size {0.24 1.00} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}

write_db $build_dir/2_3_pins.odb
