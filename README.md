# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![rcc_top final layout](runs/rcc_top_layout.png)

Release 1.0 is commit 23b740f, and the design is **signed off at the specified outline**. The release
run top_route_6 made `make signoff` at that commit on an empty build folder from a clean clone, without a
stop, in 3 h 42 min: every level was rebuilt from synthesis to GDS, ECO and final stages included, and gave
SIGNOFF PASS on the bank, the request table and the top in func and shift, each also under `signoff run
--release`, and every one of the project's own checks passed, flat timing across the levels included.
`make views` wrote every hand-off view of that build and `make views-check` read each one back. Later
commits change only records and documents. The RTL is frozen at commit 9cbc882 (doc/plan.rst, RTL
freeze); one later change, in commit 30bd6e2, makes the simulation-only assertions wait for the first
reset.

## Targets and results

Figures from the release run top_route_6 (runs/top_route_6.rst), `make signoff` on an empty build folder at
commit 23b740f. Its sign-off runs are `build/signoff/rcc_bank`, `rcc_reqtab` and `rcc_top`, whose figures
renewed runs/signoff.csv, and the project's own checks read the same routed netlists and SPEF. SRAM paths
rest on the kit's typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines | bench, workload run |
| response to completion | at most 14 cycles | 8 | bench |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | top_route_6 |
| mutants caught | 85% of the drawn set | top 100%, bank 90.0%, request table 93.3% | top_route_6 |
| cells | about 118,000 placed | 145,822 placed over the instances, taps and buffers included (26,480 x 4, request table 16,626, top 23,276) | top_route_6 |
| bank die | at most 9,300 um² | 171.72 x 53.19 um, 9,133.8 um² | top_route_6 |
| request table die | at most 8,900 um² | 54.86 x 158.22 um, 8,680.6 um² | top_route_6 |
| top die | at most 78,300 um², about three times as wide as tall | 480.82 x 160.65 um, 77,243 um², 2.99 to 1 | top_route_6 |
| utilization, placed | 53 to 55% bank, 51 to 53% request table | 53.78% and 51.94%; final 58.51% and 54.63% (reported only) | top_route_6, make utilization |
| channels between partitions | at most 12 um | 11.88 to 11.98 um | top_route_6, make utilization |
| request table, whole sign-off, func and shift | SIGNOFF PASS | PASS, also under `--release`: setup +26.7 ps, hold +6.5 ps, IR drop 0.42%, worst slew 0.2759 ns | top_route_6 |
| bank, whole sign-off, func and shift | SIGNOFF PASS | PASS, also under `--release`: setup +14.8 ps, hold +2.9 ps, IR drop 0.36%, worst slew 0.300 ns at FF | top_route_6 |
| top, whole sign-off, func and shift | SIGNOFF PASS | PASS, also under `--release`: setup +23.6 ps at SS, hold +8.9 ps at FF, worst slew 0.2902 ns, DRC clean on 167 of 833 windows, LVS clean, IR drop 1.92% on the bump model, clock slew 47.4 ps | top_route_6 |
| flat timing, func and shift, SS and FF | met | met: worst setup +18.1 ps (func SS), worst hold +5.1 ps (FF, both modes) | top_route_6, make flat-timing |
| partition spread (skew) | 80 ps | bank 42.0 ps, request table 61.0 ps at SS, SRAM pins included | top_route_6, make clock-table |
| skew across levels | 100 ps | 80.9 ps at SS, 52.1 ps at FF | top_route_6, make clock-table |
| bank clock pins | within 15 ps of each other | 1.2 ps at SS (253.3 to 254.5 ps), 2.6 ps at FF | top_route_6, make clock-table |
| insertion delay, flat | 595 ps core, 714 ps divided | core up to 534.3 ps, divided up to 531.1 ps at SS | top_route_6, make clock-table |
| hold buffers | under 8% of cell area a level | bank 2.85%, request table 2.77%, top 1.69% | top_route_6, make hold-share |
| SLVT share | at most 25% | bank 14.9%, request table 16.5%, top 2.48% | top_route_6, make slvt |
| static IR drop | 0.5% a partition, 2.5% top | bank 0.36%, request table 0.42%, top 1.92% (bump model) | top_route_6 |
| scan shift | every chain of every level | every chain of each partition and all 12 chains of the assembled top shift the pattern with no mismatch | top_route_6, make scan-shift |
| four-state reset | no control output unknown | pass, 400 edges | top_route_6, make fourstate |
| routing layers | partitions M1-M6, top M1-M7 | held by the flow; sign-off routing check | top_route_6 |

The SDC sets no clock-path slew limit, so `make clock-slew` has nothing to measure; sign-off's own clock
slew check (60 ps) passes at 47.4 ps.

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
| `make bank-final`, `reqtab-final`, `top-final` | a level through the tree, global and detailed route, the ECO stage on the routed database and the final stage with GDS |
| `make layout-pictures`, `top-bumps` | the layout pictures in runs/, and the top's bump model `signoff/rcc_top.power.toml` |
| `make bank-views`, `reqtab-views` | the views (GDS, LEF, Liberty a corner, netlist, SPEF) of a partition |
| `make views` | the views of every level and the hand-off set made from them (`make handoff`, below) |
| `make handoff`, `views-check` | the hand-off set in build/handoff/LEVEL/ (views, SDC by mode, SPEF by corner, clock arrivals, budgets, manifest with commit and `RUN_NAME`), and its read-back in OpenROAD, sta and KLayout |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make release` | `make signoff`, then `signoff run --release` on every level in build/signoff/LEVEL.release |
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending is empty: the release run top_route_6 meets every target. The following limits of that result are
known.

- The bank's worst slew is 0.300 ns at FF against 0.32 (6% margin), at the D pin of
  `u_miss_queue/g_entry[12].id[14]`, on the miss queue's write data. The ECO stage repairs slew with a 10%
  margin on the wires of the route before its own, and the wire that it routes again came out longer. The
  request table keeps 13.8% (0.2759 ns) and the top 9.3% (0.2902 ns at `_24841_/A1` at SS), where the ECO stage's split, made at 90% of the limit on the wires before its own route, left the re-routed wire just over that margin.
- The DRC deck ran on the windows that sign-off draws (167 of 833 at the top, 36 of 108 in the bank and 36
  of 96 in the request table). The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The SRAMs have typical-only timing views, so every path through them, and power and IR drop, are
  estimates.
- Utilization is judged at placement. The tree, hold and slew cells take the routed databases to 58.51%
  (bank) and 54.63% (request table), which is reported and not judged.
- Mutants that the bench does not catch: request table 2 of 30, bank 3 of 30 and 1 of 20 control mutants,
  top none (30 of 30 caught, since the exact counter-clear trials of the `axil` run). The reasons for each survivor are in doc/plan.rst (Surviving mutants), from reading
  the RTL, not from proof.

doc/design_review.rst lists the review findings and the test of each, doc/model.rst the model-checking
results, and doc/integration.rst the views, budgets, clocking and reset order for chip integration.
