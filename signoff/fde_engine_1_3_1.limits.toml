kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x28 = 1.5
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_32x46 = 2.5

[timing]
max_delay_ns = 0.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.010, 0.036]

[[timing.clock]]
name = "fec_clk"
modes = ["func"]
period_ns = 1.5059
uncertainty_ns = [0.010, 0.045]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "out_credit"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_samples_per_32_cycles"
min = 48

[[goal]]
figure = "bench_loop_cycles"
max = 257

[[goal]]
figure = "die_area_um2"
min = 31525
max = 31526

[[goal]]
figure = "power_mw"
max = 170

[[goal]]
figure = "cell_area_um2"
max = 14000
