source flow/acq_corr/settings.tcl

# a copy of the placed partition whose west bank faces the die edge, which the floorplan check must refuse
read_db $build_dir/3_3_detail_place.odb
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $banks] 0]]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R270
$bank setLocation {*}$location
$bank setPlacementStatus FIRM

file mkdir $build_dir/negative
write_db $build_dir/negative/3_3_turned_bank.odb
