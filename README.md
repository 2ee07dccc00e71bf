# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![rcc_top final layout](runs/rcc_top_layout.png)

The design is **signed off**. One `make signoff` on an empty build folder (run top_route_3, commit
12ec5c4) rebuilt every level from the committed files to GDS and views and gave SIGNOFF PASS on the bank,
the request table and the top, in func and shift, and every one of the project's own checks passed,
flat timing across the levels included. The RTL is frozen at commit 9cbc882 (doc/plan.rst, RTL freeze);
one later change, in commit 30bd6e2, makes the simulation-only assertions wait for the first reset.

## Targets and results

Figures from the release run top_route_3 (runs/top_route_3.rst), flow of commit 12ec5c4, RTL of commit
30bd6e2. Its sign-off runs are `build/signoff/rcc_bank`, `rcc_reqtab` and `rcc_top`, whose figures renewed
runs/signoff.csv, and the project's own checks read the sign-off's own netlists and SPEF of the same
databases. The partitions of that run reproduce bank_route_7 and reqtab_route_8. SRAM paths rest on the
kit's typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines | bench, workload run |
| response to completion | at most 14 cycles | 8 | bench |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | top_route_3 |
| mutants caught | 85% of the drawn set | top 96.7%, bank 90.0%, request table 93.3% | top_route_3; request table from `build/signoff/tb_mut_reqtab` with the late-fragment case |
| cells | about 118,000 placed | 115,467 over all levels by sign-off's count; 145,629 placed over the instances, taps and buffers included (26,356 x 4, request table 16,695, top 23,603) | top_route_3 |
| top outline | about three times as wide as tall | 518.4 x 166.1 um, 3.1 to 1 | top_route_3 |
| request table, whole sign-off, func and shift | SIGNOFF PASS | PASS: setup +15.8 ps, hold +6.3 ps, IR drop 0.43% | top_route_3 (as reqtab_route_8) |
| bank, whole sign-off, func and shift | SIGNOFF PASS | PASS: setup +4.8 ps, hold +3.3 ps, IR drop 0.36% | top_route_3 (as bank_route_7) |
| top, whole sign-off, func and shift | SIGNOFF PASS | PASS: setup +21.5 ps at SS, hold +7.0 ps at FF, no pin over the slew limit (worst 0.3196 ns against 0.32), DRC clean on 177 of 884 windows, LVS clean, IR drop 1.79% on the bump model, clock slew 55.5 ps | top_route_3 |
| flat timing, func and shift, SS and FF | met | met: worst setup +6.3 ps (func SS), worst hold +6.6 ps (FF, both modes) | top_route_3, make flat-timing |
| partition spread (skew) | 80 ps | bank 57.9 ps, request table 44.6 ps at SS, SRAM pins included | top_route_3, make clock-table |
| skew across levels | 100 ps | 93.8 ps at SS, 78.0 ps at FF | top_route_3, make clock-table |
| bank clock pins | within 15 ps of each other | 11.5 ps at SS (248.2 to 259.7 ps), 12.9 ps at FF | top_route_3, make clock-table |
| insertion delay, flat | 595 ps core, 714 ps divided | core up to 557.8 ps, divided up to 530.7 ps at SS | top_route_3, make clock-table |
| hold buffers | under 8% of cell area a level | bank 2.54%, request table 2.77%, top 1.56% | top_route_3, make hold-share |
| utilization | 54% bank, 52% request table | placed 46.2% and 49.5%; final 50.0% and 52.04% (reported only) | top_route_3, make utilization |
| channels between partitions | at most 12 um | 11.88 to 12.0 um | top_route_3, make utilization |
| SLVT share | at most 25% | bank 14.7%, request table 16.4%, top 2.6% | top_route_3, make slvt |
| static IR drop | 0.5% a partition, 2.5% top | bank 0.36%, request table 0.43%, top 1.79% (bump model) | top_route_3 |
| scan shift | every chain of every level | every chain of each partition and all 12 chains of the assembled top shift the pattern with no mismatch | top_route_3, make scan-shift |
| four-state reset | no control output unknown | pass, 400 edges | top_route_3, make fourstate |
| routing layers | partitions M1-M6, top M1-M7 | held by the flow; sign-off routing check | top_route_3 |

The SDC sets no clock-path slew limit, so `make clock-slew` has nothing to measure; sign-off's own clock
slew check (60 ps) passes at 55.5 ps.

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
| `make bank-views`, `reqtab-views`, `views` | the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF) of the partitions and of every level |
| `make signoff` | every level to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending is empty: run top_route_3 meets every target. `make signoff` ran there end to end on an
empty build folder in 2 h 50 min with 15 threads (`make -k -j3 signoff SIGNOFF_J=5 TOP_THREADS=5
OWN_JOBS=4`). The following limits of that result are known.

- The worst slew at the top is 0.3196 ns against 0.32 at SS, on the net that the global-route repair split
  across `u_bank3`, which leaves 0.4 ps of margin.
- The DRC deck ran on the windows that sign-off draws (177 of 884 at the top, 36 of 120 in the bank and 36
  of 102 in the request table). The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The SRAMs have typical-only timing views, so every path through them, and power and IR drop, are
  estimates.
- The request table's utilization is judged at placement (49.5%). The tree, hold and slew cells take the
  routed database to 52.04%, over the 52% of the placed target, which is reported and not judged.
- Mutants that the bench does not catch, after the late-fragment case added to the `errors` run: top 1
  of 30, request table 2 of 30 (was 4 in top_route_3), bank 3 of 30 and 1 of 20 control mutants. The
  top's survivor moves the counter clear by one core cycle, which the interface does not pin down, so it
  stays open. The reasons for each survivor are in doc/plan.rst (Surviving mutants).

The top's resistance-aware global route of top_groute_5 made timing worse and is not used.

doc/design_review.rst lists the review findings and the test of each, doc/model.rst the model-checking
results, and doc/integration.rst the views, budgets, clocking and reset order for chip integration.
