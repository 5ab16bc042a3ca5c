include = "signoff/acq_engine.limits.toml"
design = "designs/acq_engine.json"
patience = 4

# the partition's views, of the routed partition; CI's early run of the top takes those of the placed partition
[vars]
corr_views = "build/acq_corr/abstract"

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
lef = "$corr_views/acq_corr.lef"
gds = "build/acq_corr/6_final.gds"
lib = { slow = "$corr_views/acq_corr_slow.lib", typical = "$corr_views/acq_corr_typ.lib", fast = "$corr_views/acq_corr_fast.lib" }

# the forwarded clock is a generated clock on its port, the tracking link's bounds count from it
[[timing.clock]]
name = "core_clk_o"
modes = ["func"]
period_ns = 8.145
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk_o"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*", "g_scan*.u_scan_lockup.u_cell"]
reason = "lockup latches where a scan chain passes from one clock tree to another, at the top's stitch and between a partition's chains"

# clock-domain crossings, from the interface specification's reset, ring crossing and sample capture sections
[[crossing]]
scheme = "other"
from = ["core_rst_ni", "ring_rst_ni", "u_rf.pll_lock"]
to = ["u_corr*.core_rst_ni", "u_corr*.ring_rst_ni"]
modes = ["func"]
reason = "the partitions take the raw resets, gated by the lock, into their own two-stage reset synchronizers, which the partition's own crossings run checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_rf.pll_lock"]
to = ["u_node.u_lock_sync.stage1_q"]
reason = "the lock status bit that the ring node reports"

[[crossing]]
scheme = "reset"
from = ["core_rst_ni", "ring_rst_ni", "sample_rst_ni", "u_rf.pll_lock"]
modes = ["func"]
reason = "each reset, and the lock that holds the core and sample resets, asserts asynchronously and is released through a two-stage reset synchronizer of each clock it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.u_cdc.request_q", "u_node.u_cdc.ack_q", "u_sample.toggle_q", "u_sequencer.running_o"]
reason = "request and acknowledge toggles of the ring crossing, the sample word's toggle, and the sequencer's running flag for the ring status"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_cdc.word_o"]
reason = "the ring crossing's word is held from the request toggle until the acknowledge returns, and the core side reads it only in the cycle that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_node.u_cdc.verdict_q"]
reason = "the core side's verdict is registered a cycle before the acknowledge toggles, and the ring side takes it on the synchronized acknowledge's edge"

[[crossing]]
scheme = "qualified"
from = ["u_sample.word_q"]
reason = "the sample word is held for two sample clocks after its toggle, and the core side takes it in the cycle that the synchronized toggle enables"

[[crossing]]
scheme = "other"
from = ["g_scan*.u_scan_lockup.u_cell"]
to = ["u_corr*.scan_in_i"]
modes = ["func"]
reason = "lockup latches between a partition's chains, which shift only in scan mode, where every tree runs on ring_clk_i"

[[crossing]]
scheme = "other"
from = ["scan_in_i"]
modes = ["func"]
reason = "the scan inputs reach only scan data pins, which scan_en_i deselects outside shift"
