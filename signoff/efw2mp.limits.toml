kind = "block"
kit = "ihp-sg13g2"
cells = 93200

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 19.416
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["clk", "s_axil_aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "s_axil_*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 10.7]
output_ns = [0.0, 10.7]

[[timing.port]]
name = "scan_*"
modes = ["func"]
optional = true
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000
