include = "signoff/acq_corr.limits.toml"
design = "designs/acq_corr.json"

[files]
synth = "build/acq_corr/1_synth.v"
odb = "build/acq_corr/6_final.odb"
gds = "build/acq_corr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/acq_corr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/acq_corr.sdc"]

# the partition's own port budget, 4.0 ns on each side of the boundary
[[timing.port]]
name = "bcast_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "part_id_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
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
name = "core_*_i"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "core_rst_ni"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_mode_i"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en_i"
driver = "sg13g2_buf_2"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the top's spectrum RAMs, which the partition's bench instantiates around it
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "rf_frontend"
lef = "views/rf_frontend/rf_frontend.lef"
lib = { slow = "views/rf_frontend/rf_frontend_slow.lib", typical = "views/rf_frontend/rf_frontend_typ.lib", fast = "views/rf_frontend/rf_frontend_fast.lib" }
model = ["views/rf_frontend/rf_stim_pkg.sv", "views/rf_frontend/rf_frontend_model.sv"]

[[inserted]]
hold = { scan_en_i = 0, scan_mode_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["rec_data_o[56]", "rec_data_o[57]", "rec_data_o[58]", "rec_data_o[59]", "rec_data_o[60]"]
reason = "the record's slot field is zero at the partition and filled by the top's record forwarding"

# clock-domain crossings, from the interface specification's ring crossing and reset sections
[[crossing]]
scheme = "reset"
from = ["core_rst_ni", "ring_rst_ni"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.request_q", "u_ring_node.u_crossing.ack_q", "u_ring_node.core_reset_flag_o"]
reason = "request and acknowledge toggles of the ring crossing's handshake, and the ring node's core reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.word_o"]
reason = "the ring crossing's word is held from the request toggle until the acknowledge returns, and the core side reads it only in the cycle that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.verdict_q"]
reason = "the core side's verdict is registered a cycle before the acknowledge toggles, and the ring side takes it on the synchronized acknowledge's edge"

[[crossing]]
scheme = "static"
from = ["part_id_i"]
reason = "the partition number is tied at the top and never changes while either clock runs"
