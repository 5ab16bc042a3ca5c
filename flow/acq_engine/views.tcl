source flow/common/views.tcl

# hard macros
lappend cell_lefs $rf_view_dir/$rf_master.lef $corr_abstract_dir/$partition_master.lef
foreach corner $timing_corners {
  read_liberty -corner $corner $rf_view_dir/${rf_master}_$corner.lib
  read_liberty -corner $corner $corr_abstract_dir/${partition_master}_$corner.lib
}
