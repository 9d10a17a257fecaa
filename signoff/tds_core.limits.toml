kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.237
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 6.237
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link*"
modes = ["func"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_bands_per_kcrossing"
min = 4000

[[goal]]
figure = "bench_request_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 4100000
