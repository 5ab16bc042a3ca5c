source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/3_2_resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# spare cells
source flow/common/spare_list.tcl
lock_spares
write_spares $build_dir/spares_placed.tsv

write_db $build_dir/3_3_detail_place.odb
