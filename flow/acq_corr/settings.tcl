# design
set design acq_corr
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set twiddle_master RM_IHPSG13_1P_256x32_c2_bm_bist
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

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5

# power grid
set supply_pin_layer TopMetal1
