# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![rcc_top placed](runs/rcc_top_placed.png)

The design is **not signed off**. Every level is synthesized at full size and placed on its floorplan; the
clock trees, routing, GDS and the whole sign-off run are in progress (see Open items).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench `+test=workload`, signoff run of commit 047f6aa |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% (one line), 98.9% (two lines) | same |
| response to completion | at most 14 cycles | 8 | same |
| bench, coverage, mutants | all pass | pass (line and branch coverage over 90%, 6 mutants survive within the bar) | same |
| placed cells | about 118,000 | 117,628 (bank 21,758 x 4, request table 14,557, top 16,039) | runs/runs.csv: bank_placed_2, reqtab_placed_2, top_placed_3 |
| setup at SS, placed, ideal clocks | WNS 0 | bank -3.0 ps, request table 0, top 0 | same |
| utilization | 54% bank, 52% request table | 49.6%, 49.4% placed (room left for tree and hold buffers) | same |
| channels between partitions | at most 12 um | 12.0 um, 11.88 um between the bank rows | doc/plan.rst, Floorplan |
| SLVT share | at most 25% | 19.2%, 18.5%, 1.9% placed | same runs |
| MISS_DEPTH | 8 to 24, nearest the 22,000-cell bank | 23 (21,691 cells synthesized) | doc/plan.rst, Size |
| setup and hold, both modes, SS and FF, flat, extracted | met | not yet measured | |
| insertion delay, skew, bank clock-pin spread | 595/714 ps, 80/100 ps, 15 ps | not yet measured | |
| hold buffers | under 8% a level | not yet measured | |
| static IR drop | 3% (0.5% a partition, 2.5% top) | not yet measured | |

Figures on SRAM paths rest on the kit's typical-only SRAM views and are estimates.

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

See signoff/pending for the items that the last sign-off runs left open and doc/design_review.rst for the
review findings and their tests.
