# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![rcc_top placed](runs/rcc_top_placed.png)

The design is **not signed off**. Both partitions are routed with GDS and have had their whole sign-off
in both modes: the request table fails one hold path by 0.8 ps, the bank 22 input paths by up to 17.0 ps
and its IR-drop share. The top is through its clock tree and global route without overflow; its detailed
route, GDS, whole sign-off and the flat checks are open. Every miss is listed in signoff/pending. The RTL is
not frozen.

## Targets and results

Figures from the runs named (records in runs/); bench figures from the sign-off runs of bank_route_3 and
reqtab_route_5 at commit 9cbc882 of the RTL and bench. SRAM paths rest on the kit's typical-only views and
are estimates, and so is every top figure taken at the tree stage.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines | bench, workload run |
| response to completion | at most 14 cycles | 8 | bench |
| mutants caught | 85% of the drawn set | top 96.7%, bank 90.0%, request table 86.7% | tb2-top-2, bank_route_3 and reqtab_route_5 sign-off |
| cells | about 118,000 placed | 128,191 placed (23,882 x 4, request table 14,710, top 17,953) | bank_route_3, reqtab_route_3, top_placed_5 |
| top outline | about three times as wide as tall | 516.7 x 166.1 um, 3.1 to 1 | top_placed_5 |
| request table, whole sign-off, func and shift | SIGNOFF PASS | FAIL: hold -0.8 ps on one input path at FF; setup +2.1 ps, IR drop 0.40%, DRC and LVS clean | reqtab_route_5 |
| bank, whole sign-off, func and shift | SIGNOFF PASS | FAIL: setup -17.0 ps on 22 input paths, IR drop 0.87%; hold +3.2 ps, DRC and LVS clean | bank_route_3 |
| top, whole sign-off and flat timing | SIGNOFF PASS, flat met | not run: global route without overflow, detailed route open | top_groute_3 |
| partition spread (skew) | 80 ps | request table 75.5 ps, bank 57.3 ps at SS | final stages |
| bank clock pins | within 15 ps of each other | 271.9 ps target, each within 1.5 ps (tree stage, SS) | top_groute_3 |
| insertion delay, flat | 595 ps core, 714 ps divided | top registers up to 581 ps at the tree stage, latest bank register about 548 ps (estimates; flat not run) | top_groute_3 |
| hold buffers | under 8% of cell area a level | request table 2.99%, bank 4.40%, top 1.52% at its tree stage | final stages, top_groute_3 |
| utilization | 54% bank, 52% request table | 50.6%, 50.8% at the final stage | bank_route_3, reqtab_route_5 |
| channels between partitions | at most 12 um | 11.98, 12.0 and 11.88 um | doc/plan.rst, Floorplan |
| SLVT share | at most 25% | bank 16.0%, request table 16.7%, top 2.5% | final stages, top tree stage |
| static IR drop | 0.5% a partition, 2.5% top | request table 0.40%, bank 0.87%; top not computed | sign-off runs |
| routing layers | partitions M1-M6, top M1-M7 | held by the flow and by `tests/check_floorplan.py` | check-floorplan-all |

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

It runs `signoff run signoff/rcc_top.toml --only lock,design,bench,mutants`, the bank's flow through
placement, `signoff run --early` on every level, and the floorplan and scan check on the placed bank.

| target | what it builds |
|---|---|
| `make bank-place`, `reqtab-place`, `top-place` | a level through detailed placement (also `-synth`, `-floorplan`, `-pdn`, `-scan`, `-global`) |
| `make check-floorplan-all`, `check-floorplan-bad` | floorplan and scan targets on every placed level; the bad case must fail |
| `make fourstate`, `fourstate-selftest` | four-state reset simulation in Icarus; the broken case must fail |
| `make bank-final`, `reqtab-final`, `top-final` | a level through the tree, global and detailed route, the ECO stage (partitions) and the final stage with GDS |
| `make bank-views`, `reqtab-views`, `views` | the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF) of the partitions and of every level |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending lists every miss with its figure and cause. The bank's 22 input paths need their hold
delay moved ahead of the buffer entries, and its memory row a grid that reaches the rails inside the
macro halos; the ECO stage (flow/scripts/eco.tcl) ran on both partitions, closed the request table's setup,
but its new route of the bank read worse than the first and is not used. The top needs its detailed route,
final stage, GDS and sign-off, then flat timing, the clock-arrival table and the scan shift
(`make own-checks`), which have not run on the assembled top. The RTL is not frozen, so coverage is not in
CI yet, and `make signoff` has not run end to end.

doc/design_review.rst lists the review findings and the test of each, doc/model.rst the model-checking
results, and doc/integration.rst the views, budgets, clocking and reset order for chip integration.
