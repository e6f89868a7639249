kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_spectrum_cycles"
max = 3600

[[goal]]
figure = "bench_load_pct"
max = 50

[[goal]]
figure = "bench_report_latency_cycles"
max = 19

# Outline frozen at RTL freeze: 2,205.63 x 1,470.42 um (1.5 : 1, 52% starting utilization).
[[goal]]
figure = "die_area_um2"
min = 3243190
max = 3243215

[[goal]]
figure = "die_width_um"
min = 2205.62
max = 2205.64

[[goal]]
figure = "die_height_um"
min = 1470.41
max = 1470.43
