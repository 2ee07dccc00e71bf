kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_64x28 = 0.6 }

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

# Outline: 54% utilization (cells, taps and macros over the core, at placement) gives a core of about
# 8,640 um2 for the bank's placed area of 4,665 um2; the bound allows one point below the target and
# the 1.08 um margin around a 53.73 um tall core.
[[goal]]
figure = "die_area_um2"
max = 9300
