[levels]
partitions = ["rcc_bank", "rcc_reqtab"]
top = "rcc_top"
instances = { rcc_bank = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], rcc_reqtab = ["u_reqtab"] }

[timing]
modes = ["func", "shift"]
corners = ["SS", "FF"]
boundary = { reqtab = "u_reqtab/*", merger = "u_merger.*", fill = "u_fill_input.*" }

[clock]
core_insertion_ps = 595.0
register_insertion_ps = 714.0
partition_skew_ps = 80.0
level_skew_ps = 100.0
bank_pin_spread_ps = 15.0

[hold_buffers]
area_pct = 8.0

[utilization]
# placed, cells, taps and macros over the core
rcc_bank = [53.0, 55.0]
rcc_reqtab = [51.0, 53.0]
channel_um = 12.0

[slvt]
cells_pct = 25.0

[scan]
chains = { rcc_bank = [0, 1], rcc_reqtab = [0, 1], rcc_top = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11] }
pattern_bits = 256
