set design acq_engine
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set partition_master acq_corr
set rf_master rf_frontend
# hardened blocks whose pins take diodes (flow/common/block_diodes.tcl); the front-end macro's RF inputs take none,
# since a diode there would load the receive path, and the macro's LEF gives their gate area, so check_antennas judges
# those nets
set ::block_diode_sets [list [list [list $partition_master] partition_diode {}] [list $sram_macros sram_diode {}] \
  [list [list $rf_master] macro_diode {rf_in_*}]]
# a trial run can take a build folder of its own
if {[info exists ::env(TOP_BUILD)]} {
  set build_dir $::env(TOP_BUILD)
} else {
  set build_dir build/acq_engine
}
set corr_abstract_dir build/acq_corr/abstract
set rf_view_dir views/rf_frontend
set sdc_file flow/constraints/acq_engine.sdc
set ::env(SDC_MODE) flow
set timing_corners {slow fast}

# floorplan
set top_utilization 52.0
set aspect_ratio 0.5
set site_width 0.48
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set channel_width 20.0
set row_end_gap 12.0

# macros
set rf_halo 20.0
set capture_width 40.0
set sram_gap 40.0
set spectrum_channel 50.0
set sram_halo_x 20.0
set sram_halo_y 5.0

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
set cts_delay_buffer sg13g2_buf_4
set partition_clock_buffer sg13g2_buf_8
set partition_end_buffers {sg13g2_buf_8 sg13g2_buf_16}
set partition_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ring_delay_cell sg13g2_dlygate4sd3_1
set tap_distance 200
set cts_tap_buffer sg13g2_buf_16
set sram_clock_early 0.3
set leaf_trim_lead 0.06

# timing repair
set max_wire_length 400
set setup_margin 0.10
set hold_margin 0.10
set close_margin 0.05
# more setup and hold in the ECO stages on the scan ports of the chains through the partitions, in ns
set scan_port_margin 0.10
# last slew repair on the extracted wires, in ns
set slow_edge_target 0.72
set slow_edge_macro_target 0.5
set slow_edge_buffer sg13g2_buf_4
# buffer beside an SRAM input whose slew on the routed wires is over the last ECO's target
set sram_slew_buffer sg13g2_buf_4

# routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# power grid
set supply_layer TopMetal2
