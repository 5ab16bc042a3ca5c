source flow/acq_corr/settings.tcl
source flow/common/views.tcl

read_db $build_dir/2_5_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# cells kept out of repair
# the clock gates stay reserved for their wrapper, the bus keeper and sg13g2_dfrbp_2 stay out as in the platform
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# read registers
# a bank read leaves about 0.6 ns for the wire to its register, so every SRAM output register is fixed in the first
# free row beside its pin, just outside the keep-out, before the rest is placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set taken {}
set read_registers {}

proc free_row {rows x width} {
  upvar block block taken taken row row core core dbu dbu
  foreach index $rows {
    set y [expr {[$core yMin] + $index * $row}]
    set inside 0
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    set clear 1
    if {[dict exists $taken $index]} {
      foreach span [dict get $taken $index] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
        }
      }
    }
    if {$clear} {
      dict lappend taken $index [list $x [expr {$x + $width}]]
      return $y
    }
  }
  error "no free row for a read register near x [expr {$x / $dbu}]"
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[$load getMTerm] getName] eq "D"} {
        set register [$load getInst]
      }
    }
    if {$register eq ""} {
      continue
    }
    set width [[$register getMaster] getWidth]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set pin_row [expr {($pin_y - [$core yMin]) / $row}]
    set nearby [list $pin_row [expr {$pin_row + 1}] [expr {$pin_row - 1}] [expr {$pin_row + 2}] [expr {$pin_row - 2}]]
    switch [$macro getOrient] {
      R90 {
        set x [expr {[$core xMin] + (([$box xMax] + $halo - [$core xMin] + $site - 1) / $site) * $site}]
        set y [free_row $nearby $x $width]
      }
      R270 {
        set x [expr {[$core xMin] + (([$box xMin] - $halo - $width - [$core xMin]) / $site) * $site}]
        set y [free_row $nearby $x $width]
      }
      R0 {
        set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
        set first [expr {([$box yMin] - $halo - [$core yMin]) / $row - 1}]
        set y [free_row [list $first [expr {$first - 1}] [expr {$first - 2}] [expr {$first - 3}]] $x $width]
      }
      default {
        error "no read register rule for [$macro getName] in [$macro getOrient]"
      }
    }
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend read_registers $register
  }
}
puts "[llength $read_registers] SRAM read registers fixed beside their pins"

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# the read registers are legal, and from here on repair and legalization may touch them like any other cell
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# scan chains
# chains are stitched in location order once the flops have their places
source scripts/scan_stitch.tcl

# spare cells
# none in the SRAM keep-outs, nor in the band along the pin edge where the port buffers stand
set spare_halos [list [list RM_* $macro_halo $macro_halo]]
set spare_keepouts [list [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu) + $spare_pin_band}]]]
source flow/common/spares.tcl

write_db $build_dir/3_1_global_place.odb
