include = "signoff/acq_engine.limits.toml"
design = "designs/acq_engine.json"
patience = 4

[files]
synth = "build/acq_engine/1_synth.v"
odb = "build/acq_engine/6_final.odb"
gds = "build/acq_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/acq_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/acq_engine.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rf_frontend"
lef = "views/rf_frontend/rf_frontend.lef"
lib = { slow = "views/rf_frontend/rf_frontend_slow.lib", typical = "views/rf_frontend/rf_frontend_typ.lib", fast = "views/rf_frontend/rf_frontend_fast.lib" }
model = ["views/rf_frontend/rf_stim_pkg.sv", "views/rf_frontend/rf_frontend_model.sv"]

[[macro]]
name = "acq_corr"
lef = "build/acq_corr/abstract/acq_corr.lef"
gds = "build/acq_corr/6_final.gds"
lib = { slow = "build/acq_corr/abstract/acq_corr_slow.lib", typical = "build/acq_corr/abstract/acq_corr_typ.lib", fast = "build/acq_corr/abstract/acq_corr_fast.lib" }

[[timing.analog_port]]
name = ["rf_in_p", "rf_in_n"]
reason = "the antenna inputs go straight to the front-end macro's analog pins"

[[timing.port]]
name = "*_rst_ni"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*_clk_i"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode_i"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en_i"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "core_clk_o"
load_ff = 20

[[timing.port]]
name = "scan_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = "trk_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en_i = 0, scan_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
