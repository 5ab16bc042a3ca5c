source flow/acq_corr/settings.tcl
source flow/common/views.tcl
source flow/common/supply_pins.tcl

read_db $build_dir/2_4_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset
# a TopMetal1 strap that straddles a bank's long edge gets no via there, so the offset that keeps every strap
# farthest from both edges is taken
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_pitch 40.0
set strap_width 2.20
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend edges [expr {double([[$inst getBBox] xMin]) / $dbu - $core_left}]
    lappend edges [expr {double([[$inst getBBox] xMax]) / $dbu - $core_left}]
  }
}
set best_clearance -1.0
for {set step 0} {$step < 40} {incr step} {
  set offset [expr {$step * 0.5}]
  set distance $strap_pitch
  foreach edge $edges {
    set phase [expr {fmod($edge - $offset + 100 * $strap_pitch, $strap_pitch / 2)}]
    set distance [expr {min($distance, $phase, $strap_pitch / 2 - $phase)}]
  }
  if {$distance - $strap_width / 2 > $best_clearance} {
    set best_clearance [expr {$distance - $strap_width / 2}]
    set strap_offset $offset
  }
}
puts [format "TopMetal1 strap offset %.1f um, %.1f um from the nearest bank edge" $strap_offset $best_clearance]

# standard cell grid
# the TopMetal1 straps are the partition's supply pins, which the top's TopMetal2 straps cross
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# twiddle RAM
# its Metal4 supply pins run north to south, so Metal5 straps cross them and the TopMetal1 straps cross those
define_pdn_grid -macro -name twiddle_ram -cells $twiddle_master -orient {R0 MX MY R180} -grid_over_boundary
add_pdn_stripe -grid twiddle_ram -layer Metal5 -width 2.00 -pitch 12.0 -offset 4.0
add_pdn_connect -grid twiddle_ram -layers {Metal4 Metal5}
add_pdn_connect -grid twiddle_ram -layers {Metal5 TopMetal1}

# banks
# turned upright their Metal4 supply pins run east to west, under the TopMetal1 straps, which reach them by via stacks
define_pdn_grid -macro -name bank_ram -cells $bank_master -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid bank_ram -layers {Metal4 TopMetal1}

pdngen

# supply pins at the top's crossings
# the top feeds each TopMetal1 strap only where a TopMetal2 strap of the same net crosses it
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
set die_top [[$block getDieArea] yMax]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $pin_layer || [$box getDY] <= [$box getDX]} {
        continue
      }
      for {set y [dict get $top_strap_offsets $net_name]} {$y + $top_strap_width <= double($die_top) / $dbu} \
        {set y [expr {$y + $top_strap_pitch}]} {
        set y1 [expr {round($y * $dbu)}]
        set y2 [expr {round(($y + $top_strap_width) * $dbu)}]
        if {$y1 >= [$box yMin] && $y2 <= [$box yMax]} {
          lappend pieces [list [$box xMin] $y1 [$box xMax] $y2]
        }
      }
    }
  }
  replace_supply_pins $net $pin_layer [lsort -unique $pieces]
  puts "$net_name pins at [llength [lsort -unique $pieces]] crossings"
}

write_db $build_dir/2_5_pdn.odb
