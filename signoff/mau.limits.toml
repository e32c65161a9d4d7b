kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

[[goal]]
figure = "bench_headers_per_kcycle"
min = 850

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 231010
