# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![rcc_top final layout](runs/rcc_top_layout.png)

The design is **not signed off**. Both partitions are routed, repaired by the ECO stage and signed off
(SIGNOFF PASS in both modes). The top is routed with its GDS and has had its whole sign-off in both modes:
it fails setup by 229.5 ps on the spill buffer's select path and on the broadcast nets from the request
table to the banks, hold by 12.6 ps at FF, and DRC inside the bank instances, with every miss listed in
signoff/pending. The RTL is frozen at commit 9cbc882 (doc/plan.rst, RTL freeze); one later change, in
commit 30bd6e2, makes the simulation-only assertions wait for the first reset.

## Targets and results

Figures from the runs named (records in runs/) at commit 2101f68 of the flow and 30bd6e2 of the RTL. The
sign-off runs are `build/signoff/rcc_bank.s4` (bank_route_6 with its ECO stage), `rcc_reqtab.s5`
(reqtab_route_7) and `rcc_top.s4` (top_route_1); `rcc_top.s5`, the same layout with the full pending list, ended SIGNOFF OPEN. SRAM paths rest on the kit's typical-only views and are
estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines | bench, workload run |
| response to completion | at most 14 cycles | 8 | bench |
| coverage | 90% of lines and branches | 100% of lines (920), 99.7% of branches (379 of 380) | coverage run cov_top |
| mutants caught | 85% of the drawn set | top 96.7%, bank 90.0%, request table 86.7% | sign-off runs |
| cells | about 118,000 placed | 116,235 over all levels by sign-off's count; 146,695 placed over the instances, taps and buffers included (27,159 x 4, request table 16,694, top 21,365) | rcc_top.s4, final stages |
| top outline | about three times as wide as tall | 516.7 x 166.1 um, 3.1 to 1 | top_route_1 |
| request table, whole sign-off, func and shift | SIGNOFF PASS | PASS: setup +15.8 ps, hold +4.6 ps, IR drop 0.42% | reqtab_route_7 |
| bank, whole sign-off, func and shift | SIGNOFF PASS | PASS: setup +7.0 ps, hold +2.6 ps, IR drop 0.40%; its DRC drew 36 of 120 windows (and 36 others with seed 2), while the top's DRC finds M4.W.3 markers over the tag memories of u_bank1 (below) | bank_route_6 |
| top, whole sign-off, func and shift | SIGNOFF PASS | OPEN in rcc_top.s5, every miss listed (FAIL in s4 before the DRC row): DRC M4.W.3 (1,292 markers inside u_bank1, over its tag memories); open: setup -229.5 ps at SS, hold -12.6 ps at FF, slew and load, 172 unbuffered ports, clock slew 61.4 ps at TT, one short against a bank abstract; IR drop 2.31% on the bump model, LVS clean | top_route_1 |
| flat timing, func and shift, SS and FF | met | func SS setup -281.5 ps (361 endpoints), FF hold -19.0 ps (119 endpoints) in both modes, shift SS met | make flat-timing |
| partition spread (skew) | 80 ps | bank 46.1 ps, request table 45.6 ps at SS, SRAM pins included | make clock-table |
| skew across levels | 100 ps | 125.1 ps at SS, 79.3 ps at FF | make clock-table |
| bank clock pins | within 15 ps of each other | 4.4 ps at SS (297.6 to 302.0 ps), 1.4 ps at FF | make clock-table |
| insertion delay, flat | 595 ps core, 714 ps divided | core up to 629.8 ps (789 top registers over 595 ps), divided up to 559.6 ps | make clock-table |
| hold buffers | under 8% of cell area a level | bank 3.07%, request table 2.77%, top 1.71% | make hold-share |
| utilization | 54% bank, 52% request table | placed 46.3% and 49.5%; final 50.4% and 52.04% (reported only) | make utilization |
| channels between partitions | at most 12 um | 11.88 to 12.0 um | make utilization |
| SLVT share | at most 25% | bank 16.8%, request table 16.4%, top 3.8% | make slvt |
| static IR drop | 0.5% a partition, 2.5% top | bank 0.40%, request table 0.42%, top 2.31% (bump model) | sign-off runs |
| scan shift | every chain of every level | all 12 chains of the assembled top shift the pattern with no mismatch | make scan-shift |
| four-state reset | no control output unknown | pass, 400 edges | make fourstate |
| routing layers | partitions M1-M6, top M1-M7 | held by the flow; sign-off routing check | sign-off runs |

The stand-alone scan-shift runs of the partitions read the netlists of an older sign-off folder
(`build/signoff/rcc_bank`, `rcc_reqtab`), not those of the runs above; the top's run, which holds the
current partitions' netlists and chains, is the one that counts here.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (`rcc_pkg.sv` holds the sizes) |
| sim/ | simulation models of the SRAM macros (with the LEF's pins) and of the kit clock gate |
| tb/ | self-checking top-level testbench, 12 runs |
| model/ | reference model (`rcc_ref.py`, generates tests/cases/*.hex) and the Murphi models |
| constraints/ | SDC by level, with func and shift selected by `SIGNOFF_MODE` |
| flow/ | ORFS synthesis settings and the project's own Tcl stages from floorplan on |
| signoff/ | sign-off configuration per level; `*.limits.toml` are the specification's locked limits |
| doc/ | plan.rst (specification), interface.rst (ports and registers), design_review.rst, model.rst |
| runs/ | run table, run records and layout pictures |
| tests/ | the project's own checks (floorplan, four-state reset, sign-off scripts) and their cases |

## Tools

The installed `signoff` command is the project's sign-off and is required; only SIGNOFF PASS is signed
off. Also needed: OpenROAD with OpenSTA, Yosys (with its built-in read_slang), ORFS in `$FLOW_HOME`,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and rumur (Debian package) for `make model`.

## Test and build

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rcc_top.toml --only lock,design,bench,mutants,coverage`, the bank's flow through
placement, `signoff run --early` on every level, and the floorplan and scan check on the placed bank.

| target | what it builds |
|---|---|
| `make bank-place`, `reqtab-place`, `top-place` | a level through detailed placement (also `-synth`, `-floorplan`, `-pdn`, `-scan`, `-global`) |
| `make check-floorplan-all`, `check-floorplan-bad` | floorplan and scan targets on every placed level; the bad case must fail |
| `make fourstate`, `fourstate-selftest` | four-state reset simulation in Icarus; the broken case must fail |
| `make bank-final`, `reqtab-final`, `top-final` | a level through the tree, global and detailed route, the ECO stage (partitions; `TOP_ROUTED=eco` for the top) and the final stage with GDS |
| `make layout-pictures`, `top-bumps` | the layout pictures in runs/, and the top's bump model `signoff/rcc_top.power.toml` |
| `make bank-views`, `reqtab-views`, `views` | the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF) of the partitions and of every level |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending lists every miss with its figure and cause. The top needs, in this order: the M4.W.3 markers inside u_bank1 traced to their cause, the likeliest being
the 0.216 um macro-grid straps of bank_route_6, which the bank's own DRC draws did not reach; the spill staging split between the north and south ends of the east strip (a single region at
mid-height overflowed the channel mouth, top_groute_7); the broadcast nets from the request table to the
four banks planned along the strips with their own repeaters; a buffer column in front of the request
table for the 172 ports; and the top's tree brought back to 520 +/- 40 ps for its merger and spill
branches. A clean build synthesizes the bank 28.7 um2 smaller than the one signed off (the outline
190.08 um wide instead of 191.38 um), since the bank's build predates commit 30bd6e2; the RTL check of
both partitions' sign-off shows their netlists equal to that RTL, and `make signoff` has not run end to
end on it. The top's ECO stage (flow/rcc_top/eco.tcl) and its resistance-aware global route made timing
worse and are not used.

doc/design_review.rst lists the review findings and the test of each, doc/model.rst the model-checking
results, and doc/integration.rst the views, budgets, clocking and reset order for chip integration.
