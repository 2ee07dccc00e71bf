# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![rcc_top placed](runs/rcc_top_placed.png)

The design is **not signed off**. The request table passes its whole sign-off (SIGNOFF PASS). The bank is
routed but fails sign-off, its netlist being older than the latest RTL, and the top has its clock tree but
is not routed yet. The misses are listed in signoff/pending.

## Targets and results

Figures from the runs named; commits as in `git log` for those runs (bench figures from commit f965a76,
layout figures from runs/runs.csv). SRAM paths rest on the kit's typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | `signoff run signoff/rcc_top.toml --only lock,design,bench,mutants,coverage`, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines; 98.3 to 98.5% with every way of a bank valid | same |
| response to completion | at most 14 cycles | 8 | same |
| bench, coverage, mutants at the top | pass | pass; 2 survivors change only timing or order that the specification leaves free | same |
| cells | about 118,000 placed | 120,920 placed with the current bank (22,581 x 4, request table 14,557, top 16,039) | bank_placed_3, reqtab_placed_2, top_placed_3 |
| MISS_DEPTH | 8 to 24, bank nearest 22,000 cells | 23: 21,691 cells synthesized when chosen, 22,489 with the current RTL | doc/plan.rst, Size; bank_placed_3 |
| request table, whole sign-off | SIGNOFF PASS | PASS: setup +2.9 ps SS, hold +4.7 ps FF, both modes | build/signoff/rcc_reqtab, reqtab_route_2 |
| bank, whole sign-off | SIGNOFF PASS | FAIL: setup -143.6 ps at SS, 35 slew pins, netlist older than the RTL | bank_route_1 |
| top, whole sign-off and flat timing | SIGNOFF PASS, flat timing met | not run: clock tree built (setup -9.3 ps at SS), global route without overflow stopped on -1.7 ns timing | top_cts_2, top_groute_2 |
| partition insertion and spread | about 200 ps, spread 60 (limit 80) ps | request table 205 ps, 54.6 ps; bank 236 ps, 87.3 ps | reqtab_route_2, bank_route_1 |
| top clock pins | banks 320 ps within 15 ps, request table 320 +/- 15 ps | banks 320.0 to 323.3 ps, request table 321.9 ps at SS, on the bank's tree-stage views | top_cts_1 |
| insertion delay, flat | 595 ps core, 714 ps divided | about 615 ps at the latest bank register with the bank's final view, 516 ps (clk_reg); estimates, flat not run | top_cts_2 |
| hold buffers | under 8% of cell area a level | request table 4.5%, bank 7.48%, top 11.1% at its tree stage | runs records above |
| utilization | 54% bank, 52% request table | placed 49.6%, 49.4%; routed 57.6%, 53.0% | sign-off figures |
| channels between partitions | at most 12 um | 12.0 um, 11.88 um between the bank rows | `make utilization` on the placed top |
| SLVT share | at most 25% | request table 16.9%, bank 22.0%, top 1.9% | routed partitions, placed top |
| static IR drop | 0.5% a partition, 2.5% top | request table 0.37%; bank and top not computed | build/signoff/rcc_reqtab |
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
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending lists every miss with its figure and cause. In short: the bank needs its input-buffer
clock-gate enables registered and a pipeline cut on its read-pointer to miss-queue path, then a rebuild from
synthesis; its memory clock buffer must be fed by arrival; the bank bench's mutant score (73%) needs better
bank-level checks; the top needs routing, its cpl_ready to gate-enable paths (-9.3 ps) and its scan hold
cells fixed; flat timing, the clock-arrival table and the top's scan shift have not run. The ECO stage
(flow/scripts/eco.tcl) crashed in its one trial and is not used. RTL is not frozen yet.

doc/design_review.rst lists the review findings and the test of each, and doc/model.rst the model-checking
results.
