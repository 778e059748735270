kind = "block"
kit = "ihp-sg13g2"
# twice the planned size
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# clock and reset pins
[[timing.port]]
name = ["clk", "cfg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["func", "shift"]
input_pct = [0, 50]
driver = "sg13g2_buf_4"

# functional interfaces
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["pb_in_*", "pb_out_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# test access
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20

# other ports in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20

# line rate at 64-byte frames
[[goal]]
figure = "bench_gbps_64b"
min = 10.0

# descriptor latency in cycles
[[goal]]
figure = "bench_desc_latency_max"
max = 14

# die outline fixed at RTL freeze: 2,328.00 by 1,799.28 um, 1.3 to 1 at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 4189000
