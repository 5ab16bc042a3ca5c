source flow/acq_corr/settings.tcl

# a copy of the partition's floorplan with a fourth SRAM in its core, which the utilization check must refuse
read_db $build_dir/2_2_macros.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set extra [odb::dbInst_create $block [[ord::get_db] findMaster $bank_master] extra_bank]
$extra setLocation [$core xMin] [$core yMin]
$extra setPlacementStatus FIRM

file mkdir build/targets/negative
write_db build/targets/negative/crowded_partition.odb
