# supply pins
# pdngen makes each strap on the pin layer a pin over its whole length, which lets the drop analysis feed the grid
# everywhere along it, so the pins are cut back to the pieces where the grid is really fed
proc replace_supply_pins {net layer boxes} {
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1 || ![llength $boxes]} {
    error "[$net getName] has [llength $bterms] pins and [llength $boxes] feed points"
  }
  set bterm [lindex $bterms 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}
