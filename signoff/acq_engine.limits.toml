kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.145
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "ring_data_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_frame_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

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
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_round_cycles"
max = 8400

[[goal]]
figure = "die_area_um2"
max = 6378300
