# Specification limits of the gamut compression engine, level gce.
# Clock and port names follow the plan; SDC times are in ps, these in ns.
kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[timing]
# crossings and the reset inputs: one pixel clock period at most
max_delay_ns = 0.909

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.364]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# tester interface in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["clk_pix", "clk_ring"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# one pixel per cycle, sustained
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "pixel_rate_gpix_s"
value = "bench_pixels_per_cycle / period_ns"
min = 1.1

[[goal]]
figure = "bench_latency_cycles"
max = 30

# outline frozen with the RTL at 53% utilization: 161.892 x 101.25 um bounding box, north-east notch 53.946 x 40.5 um
[[goal]]
figure = "die_area_um2"
max = 16391.6
