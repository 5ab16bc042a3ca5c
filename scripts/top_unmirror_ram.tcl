source flow/acq_engine/settings.tcl

# a copy of the placed top whose lower reference spectrum RAM is not mirrored, so that it faces the die edge, which
# the floorplan check must refuse
read_db $build_dir/3_3_detail_place.odb
set block [ord::get_db_block]
set ram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ref_spec0.* [$inst getName]]} {
    set ram $inst
  }
}
set location [$ram getLocation]
$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setLocation {*}$location
$ram setPlacementStatus FIRM

file mkdir $build_dir/negative
write_db $build_dir/negative/3_3_unmirrored_ram.odb
