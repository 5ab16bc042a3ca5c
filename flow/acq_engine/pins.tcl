source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]

proc port_bits {block port} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regsub {\[[0-9]+\]$} [$bterm getName] ""] eq $port} {
      lappend bits [$bterm getName]
    }
  }
  if {![llength $bits]} {
    error "no port $port"
  }
  return [lsort -dictionary $bits]
}

proc macro_box {block name} {
  upvar dbu dbu
  set box [[$block findInst $name] getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# pins along an edge from a start point, one pitch apart and one more between groups
proc place_edge {block groups edge layer start pitch} {
  upvar die_right die_right
  set position $start
  set placed {}
  foreach group $groups {
    foreach port $group {
      foreach name [port_bits $block $port] {
        if {$edge in {west east}} {
          set size {1.00 0.24}
          set location [list [expr {$edge eq "west" ? 0.0 : $die_right}] $position]
        } else {
          set size {0.24 1.00}
          set location [list $position 0.0]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        lappend placed $name
        set position [expr {$position + $pitch}]
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $placed
}

lassign [macro_box $block u_rf] rf_left rf_bottom rf_right rf_top
lassign [macro_box $block u_corr0] partition_left strip_top

# front-end macro ports
# the reference clock enters beside the macro's north face, and the antenna inputs run straight up to its south face
set track 0.42
set ref_y [expr {round(($rf_top + $rf_halo / 2) / $track) * $track}]
place_pin -pin_name ref_clk_i -layer Metal3 -location [list 0.0 $ref_y] -pin_size {1.00 0.24} -force_to_die_boundary
set placed [list ref_clk_i]
set rf_inst [$block findInst u_rf]
foreach port {rf_in_p rf_in_n} {
  set pin [[$rf_inst findITerm $port] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_pin -pin_name $port -layer Metal2 -location [list $x 0.0] -pin_size {0.24 1.00} -force_to_die_boundary
  lappend placed $port
}

# ring and test ports
# on the west edge between the macro's halo and the partition row, in ring order and then the test and reset pins
set west_groups {
  {ring_clk_i}
  {ring_frame_i ring_data_i}
  {ring_frame_o ring_data_o}
  {scan_mode_i scan_en_i}
  {scan_in_i}
  {scan_out_o}
  {ring_rst_ni core_rst_ni sample_rst_ni}
}
set west_count [llength [concat {*}[lmap group $west_groups {concat {*}[lmap port $group {port_bits $block $port}]}]]]
set west_low [expr {$rf_top + $rf_halo + 2 * $track}]
set west_high [expr {$strip_top - 2 * $track}]
set slots [expr {$west_count + [llength $west_groups] - 1}]
set west_pitch [expr {floor(($west_high - $west_low) / $slots / $track) * $track}]
set west_start [expr {ceil($west_low / $track) * $track}]
lappend placed {*}[place_edge $block [lreverse $west_groups] west Metal3 $west_start $west_pitch]
puts [format "west edge: %d ports from %.2f at a pitch of %.2f um" $west_count $west_start $west_pitch]

# tracking link
# on the east edge of the strip, centred on it, with the forwarded clock among the link's controls
set east_groups {
  {trk_data_o}
  {trk_valid_o trk_ready_i core_clk_o}
}
set east_count [llength [concat {*}[lmap group $east_groups {concat {*}[lmap port $group {port_bits $block $port}]}]]]
set east_pitch [expr {10 * $track}]
set east_span [expr {($east_count + [llength $east_groups] - 2) * $east_pitch}]
set east_start [expr {round((($rf_bottom + $strip_top) / 2 - $east_span / 2) / $track) * $track}]
lappend placed {*}[place_edge $block $east_groups east Metal3 $east_start $east_pitch]
puts [format "east edge: %d ports from %.2f at a pitch of %.2f um" $east_count $east_start $east_pitch]

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $placed] != $signal_ports} {
  error "[llength $placed] of $signal_ports signal ports are placed"
}

write_db $build_dir/2_3_pins.odb
