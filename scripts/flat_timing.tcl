# flat timing of the top with the four partitions, from each level's final netlist and extracted parasitics
# inputs: FLAT_TOP and FLAT_CORR, the sign-off output folders of the two levels; FLAT_MODE (func or shift) and
# FLAT_CORNER (slow or fast)

set top_out $::env(FLAT_TOP)
set corr_out $::env(FLAT_CORR)
set mode $::env(FLAT_MODE)
set role $::env(FLAT_CORNER)
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $role]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $role]

set needed [list $top_out/layout/final.v $corr_out/layout/final.v \
  $top_out/parasitics/$corner.spef $corr_out/parasitics/$corner.spef]
foreach file $needed {
  if {![file exists $file]} {
    error "flat timing needs $file"
  }
}

# libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_liberty views/rf_frontend/rf_frontend_[dict get {slow slow fast fast} $role].lib

# netlists, the partition's first so that the top links its four copies to it
read_verilog $corr_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design acq_engine

# constraints after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc flow/constraints/acq_engine.sdc
set_propagated_clock [all_clocks]

# parasitics
read_spef $top_out/parasitics/$corner.spef
foreach partition {u_corr0 u_corr1 u_corr2 u_corr3} {
  read_spef -path $partition $corr_out/parasitics/$corner.spef
}

# results
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]

# paths across the partition boundary
set boundary [get_pins {u_corr*/bcast_* u_corr*/rec_* u_corr*/ring_data_* u_corr*/ring_frame_*}]
report_checks -through $boundary -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -through $boundary -path_delay min -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

if {$setup < 0.0 || $hold < 0.0} {
  puts "flat timing: FAIL"
  exit 1
}
puts "flat timing: pass"
