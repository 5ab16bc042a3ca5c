# design
set design acq_corr
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set twiddle_master RM_IHPSG13_1P_256x32_c2_bm_bist
# hardened blocks whose pins take diodes (flow/common/block_diodes.tcl)
set ::block_diode_sets [list [list $sram_macros sram_diode {}]]
set build_dir build/acq_corr
set sdc_file flow/constraints/acq_corr.sdc
set ::env(SDC_MODE) flow
set timing_corners {slow fast}

# floorplan
set core_utilization 54.0
set aspect_ratio [expr {1.33 / 0.92}]
set site_width 0.48
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78

# macros
set macro_halo 20.0

# pins
set signal_pin_layer Metal4

# scan
set scan_chain_count 4
set scan_chain_file $build_dir/scan_chains.txt

# spare cells
set spare_pitch_x 180.0
set spare_pitch_y 150.0
set spare_reach 100.0
set spare_pin_band 40.0

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set tap_distance 150
set gate_tap_distance 400
set gate_tap_trials 8
set early_leaf_limit 0.08
set cts_leaf_buffer sg13g2_buf_4
set sram_clock_early 0.3

# timing repair
set setup_margin 0.10
set hold_margin 0.15

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power grid
# the top's TopMetal2 straps cross the partition every 80 um, 10 um wide, with their south edges at these heights
# above the partition's south edge; the top's grid checks that every pin lies under a strap of its net
set supply_pin_layer TopMetal1
set top_strap_pitch 80.0
set top_strap_width 10.0
set top_strap_offsets {VDD 79.46 VSS 19.46}

# last slew repair on the extracted wires, in ns
set slow_edge_target 0.72
set slow_edge_macro_target 0.5
set slow_edge_buffer sg13g2_buf_4

# ports
set port_buffer sg13g2_buf_2
