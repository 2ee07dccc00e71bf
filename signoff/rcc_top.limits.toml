kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.2 }

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["spill_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

[[goal]]
figure = "bench_rsp_to_cpl_cycles"
max = 14

[[goal]]
figure = "bench_mixed_throughput_pct"
min = 97.7

# Outline: the partitions at their utilization bounds (bank die 9,300 um2, request table 8,900 um2),
# 12 um channels, the port-buffer column, 20 um north and south strips and the 40 um east strip give a
# die of about 468.6 x 166.1 um.
[[goal]]
figure = "die_area_um2"
max = 78300
