kind = "block"
kit = "asap7"
cells = 77000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "clk_mnt"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.04]

[[timing.port]]
name = "lsu_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "mnt_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 8.0, fakeram7_128x64 = 2.0 }

[[goal]]
figure = "bench_access_rate_pct"
min = 99.5

[[goal]]
figure = "bench_word_access_rate_pct"
min = 99.5
