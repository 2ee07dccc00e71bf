include = "signoff/rcc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcc_top/1_synth.v"
odb = "build/rcc_top/final.odb"
gds = "build/rcc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "rcc_reqtab"
lef = "build/rcc_reqtab/views/rcc_reqtab.lef"
gds = "build/rcc_reqtab/final.gds"
lib = { slow = "build/rcc_reqtab/views/rcc_reqtab_slow.lib", fast = "build/rcc_reqtab/views/rcc_reqtab_fast.lib", typical = "build/rcc_reqtab/views/rcc_reqtab_typical.lib" }

[[macro]]
name = "rcc_bank"
lef = "build/rcc_bank/views/rcc_bank.lef"
gds = "build/rcc_bank/final.gds"
lib = { slow = "build/rcc_bank/views/rcc_bank_slow.lib", fast = "build/rcc_bank/views/rcc_bank_fast.lib", typical = "build/rcc_bank/views/rcc_bank_typical.lib" }
