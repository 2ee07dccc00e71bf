kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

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

# Outline: 52% utilization (cells, taps and macros over the core, at placement) gives a core of about
# 8,230 um2 for the request table's placed area of 4,281 um2; the bound allows one point below the
# target and the 1.08 um margin around a 161.5 um tall core.
[[goal]]
figure = "die_area_um2"
max = 8900
