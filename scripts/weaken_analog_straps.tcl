source flow/acq_engine/settings.tcl

# a copy of the final top whose VDDA and VSSA feeds from the south are too weak for 15 mA, which the current density
# check must refuse
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

proc units {microns} {
  upvar dbu dbu
  return [expr {round($microns * $dbu)}]
}

# the south feed of VDDA narrowed to 0.8 um
set net [$block findNet VDDA]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box yMin] == 0} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $top_metal2 [expr {$x - [units 0.4]}] 0 [expr {$x + [units 0.4]}] $y2 STRIPE
    }
  }
}

# the south feed of VSSA taken down to TopMetal1 and back through single cuts
set via [odb::dbVia_create $block single_top_via2]
odb::dbBox_create $via $top_metal1 [units -1.1] [units -1.1] [units 1.1] [units 1.1]
odb::dbBox_create $via [$tech findLayer TopVia2] [units -0.45] [units -0.45] [units 0.45] [units 0.45]
odb::dbBox_create $via $top_metal2 [units -1.0] [units -1.0] [units 1.0] [units 1.0]
set net [$block findNet VSSA]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box yMin] == 0} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $top_metal1 [expr {$x - [units 1.1]}] [units 3.0] [expr {$x + [units 1.1]}] \
        [expr {$y2 - [units 3.0]}] STRIPE
      odb::dbSBox_create $swire $via $x [units 5.0] STRIPE
      odb::dbSBox_create $swire $via $x [expr {$y2 - [units 5.0]}] STRIPE
    }
  }
}

file mkdir build/targets/negative
write_db build/targets/negative/weak_analog_straps.odb
