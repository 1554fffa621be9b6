kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.3912
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 61.035
uncertainty_ns = [0.05, 1.831]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["trigger", "timestamp", "irq"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["fe_i", "fe_q", "fe_valid"]
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_bin_cycles"
max = 11500

# Outline frozen for 50% utilization of the rows: 2,368.80 x 1,481.76 um bounding box.
[[goal]]
figure = "die_area_um2"
max = 3510000
