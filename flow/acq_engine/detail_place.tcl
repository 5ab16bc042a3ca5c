source flow/acq_engine/settings.tcl
source flow/acq_engine/views.tcl

read_db $build_dir/3_2_resize.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_3_detail_place.odb
