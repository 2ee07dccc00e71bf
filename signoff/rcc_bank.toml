include = "signoff/rcc_bank.limits.toml"
design = "designs/rcc_bank.json"

[files]
synth = "build/rcc_bank/1_synth.v"
odb = "build/rcc_bank/final.odb"
gds = "build/rcc_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_bank.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# the bench runs the whole top, so the top's memory needs its model too
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# partition budgets from the boundary split: an input reaches its register within 20% of the period and an
# output its pin within 25%, and an output holds 70 ps past the mean clock arrival with the hold uncertainty
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_L"

# inputs from the request table, whose outputs hold 70 ps past its mean arrival, with 50 ps between the
# levels' mean arrivals (doc/integration.rst, Port budgets)
[[timing.port]]
name = ["open_valid", "open_data*", "frag_valid", "frag_data*"]
modes = ["func"]
input_ns = [0.02, 1.0]

[[timing.port]]
name = ["open_valid", "open_data*", "frag_valid", "frag_data*"]
modes = ["shift"]
input_ns = [0.02, 8.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [-0.06, 0.938]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [-0.06, 7.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
