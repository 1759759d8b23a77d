kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0
size_ratio = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bgi_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bgo_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dsp_*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tip_*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_mpixels_per_s"
min = 110.0

[[goal]]
figure = "die_area_um2"
min = 2914000
max = 2916000
