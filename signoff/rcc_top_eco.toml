include = ["signoff/rcc_top.limits.toml", "signoff/rcc_top.power.toml", "signoff/rcc_top_eco.frozen.toml"]
name = "rcc_top-eco"
design = "$eco/design.json"
patience = 4

[vars]
eco = "build/eco"
eco_build = "build/rcc_top_eco"

[files]
synth = "$eco_build/1_synth.v"
odb = "$eco_build/final.odb"
gds = "$eco_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after synthesis and the top's two chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, and both have a low bit of 0"

[[allow]]
what = "constant_output"
names = ["spill_data[97]", "spill_data[98]", "spill_data[99]", "spill_data[100]", "spill_data[101]", "spill_data[102]", "spill_data[103]", "spill_data[104]", "spill_data[105]", "spill_data[106]", "spill_data[107]", "spill_data[108]", "spill_data[109]", "spill_data[110]", "spill_data[111]", "spill_data[112]", "spill_data[113]", "spill_data[114]", "spill_data[115]", "spill_data[116]", "spill_data[117]", "spill_data[118]", "spill_data[119]", "spill_data[120]", "spill_data[121]", "spill_data[122]", "spill_data[123]", "spill_data[124]", "spill_data[125]", "spill_data[126]", "spill_data[127]"]
reason = "bits 127:97 of a spill word are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers sit at byte addresses that are multiples of 4, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["fill_data[97]", "fill_data[98]", "fill_data[99]", "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]", "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]", "fill_data[110]", "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 127:97 of a fill word are ignored by the interface specification"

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


[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 572
