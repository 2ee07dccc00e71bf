# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![release 1.1 top, final layout (top_eco_1)](runs/rcc_top_eco_layout.png)

Release 1.1 adds the read-only register HIGH_WATER at 0x34, the peak of the outstanding count since the
last core reset or counter clear, as a functional ECO on the routed top of release 1.0 (runs/top_eco_1.rst).
Its RTL, model and bench changes are the patches in `eco/`, so release 1.0's sources stay as they are and
`make` still builds and signs off 1.0. Release 1.1 is **not signed off**: its ECO top, in its own
configuration `rcc_top-eco` with the same locked limits and a [frozen] table against release 1.0's top, gave
SIGNOFF FAIL on one check, the clock slew of one pin at TT (62.7 ps against 60 ps), which signoff/pending
lists with its cause. Every other check of `rcc_top-eco` passed, equivalence with the patched synthesis and
the frozen table included, and the partitions and release 1.0's top as the fixed flow builds it give SIGNOFF
PASS.

Release 1.0 was commit 23b740f (runs/top_route_6.rst). Two builds of its flow gave two different tops, because
the placer's mirroring step tried its cells in an order that follows memory addresses. The top no longer runs
that step (runs/top_repeat_1.rst), so the flow now gives one top, equal in every stage's result lines, its
sign-off figures and its routed DEF from two builds, but a third one: its own ECO stage cuts 23 slew nets and
adds 444 input-port and 37 register delay cells (top_route_6 452 and 21, the other builds 478 and 19), its
placement, tree and routes differ from top_route_6's, and its figures below replace the README's earlier
ones. The partitions repeat
top_route_6 exactly.

The release build (runs/top_eco_1.rst, runs/top_repeat_1.rst) was made in steps on one build folder that
started empty, each at the commit that then held the flow: the partitions at 1a0cd21 and 64e98e1, the top at
01e6a1c, the ECO at e7c6658. Stages rebuild on the content of their inputs, and none of the partitions' or
the top's inputs changed between those commits, so the result is the one that `make signoff` at e7c6658 gives,
but that command was not run from an empty folder without a stop. A second build of the top, linked to the
same partitions, rewrote the partitions' GDS by a date rule, and they were given back the bytes that the
partitions' own runs had judged before the top and the ECO top were signed off again (runs/top_repeat_1.rst).
The sign-off runs were those of `make signoff` (`signoff run --record` on each configuration) and are listed
with the own checks below.

## Targets and results

Figures of the release build, in which the partitions repeat top_route_6 and the top is release 1.1's
ECO top (`build/signoff/rcc_top-eco`); release 1.0's top, as the fixed flow builds it, is in the last
table. SRAM paths rest on the kit's typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines | bench, workload run |
| response to completion | at most 14 cycles | 8 | bench |
| HIGH_WATER | exact value in every case of the ECO's bench | all twelve runs pass on the patched RTL and on the ECO netlist | rcc_top-eco bench and gate simulation |
| coverage | 90% of lines and branches | 100% of lines, 98.7% of branches (patched design) | rcc_top-eco |
| mutants caught | 85% of the drawn set | ECO top 30 of 30 and 20 of 20 control, bank 90.0%, request table 93.3% | rcc_top-eco, top_route_6 |
| cells | about 118,000 placed | 146,248 final over the instances (26,480 x 4, request table 16,626, ECO top 23,702), 126,579 at placement; doc/plan.rst (Size) gives each class | top_route_6, top_eco_1 |
| bank die | at most 9,300 um² | 171.72 x 53.19 um, 9,133.8 um² | top_route_6, repeated |
| request table die | at most 8,900 um² | 54.86 x 158.22 um, 8,680.6 um² | top_route_6, repeated |
| top die | at most 78,300 um², about three times as wide as tall | 480.82 x 160.65 um, 77,243 um², 2.99 to 1 | top_eco_1 |
| utilization, placed | 53 to 55% bank, 51 to 53% request table | 53.78% and 51.94%; final 58.51% and 54.63% (reported only) | top_route_6, make utilization |
| channels between partitions | at most 12 um | 11.88 to 11.98 um | top_route_6, make utilization |
| request table, whole sign-off | SIGNOFF PASS | PASS: setup +26.7 ps, hold +6.5 ps, IR drop 0.42%, worst slew 0.2759 ns | release build (repeats top_route_6) |
| bank, whole sign-off | SIGNOFF PASS | PASS: setup +14.8 ps, hold +2.9 ps, IR drop 0.36%, worst slew 0.300 ns at FF | release build (repeats top_route_6) |
| ECO top, whole sign-off, func and shift | SIGNOFF PASS | FAIL on clocks alone: clock slew 62.7 ps at TT against 60 ps at `u_spill_buffer.spill_data[43]` (signoff/pending); setup +18.3 ps at SS, hold +2.9 ps at FF, worst slew 0.2967 ns at `_18925_/B` (SS), IR drop 1.92%, DRC clean on 167 of 833 windows, LVS clean, equivalence with the patched synthesis proved | top_eco_1 |
| ECO, frozen design | no start cell moved; cells added at most twice the estimate (572) | 0 moved, 0 resized, 536 added, 133 removed; ports, pins, pin order, outline, placement and tree except the new registers unchanged | top_eco_1, frozen check |
| flat timing, func and shift, SS and FF | met | met: worst setup +18.1 ps (func SS), worst hold +2.9 ps (FF, both modes) | top_eco_1, make own-checks-eco |
| partition spread (skew) | 80 ps | bank 42.0 ps, request table 60.9 ps at SS, SRAM pins included | top_eco_1, make clock-table |
| skew across levels | 100 ps | 87.7 ps at SS, 66.6 ps at FF | top_eco_1, make clock-table |
| bank clock pins | within 15 ps of each other | 7.3 ps at SS (252.8 to 260.1 ps), 3.6 ps at FF | top_eco_1, make clock-table |
| insertion delay, flat | 595 ps core, 714 ps divided | core up to 540.7 ps, divided up to 528.6 ps at SS | top_eco_1, make clock-table |
| hold buffers | under 8% of cell area a level | bank 3.10%, request table 4.36%, ECO top 1.68% | top_eco_1, make hold-share |
| SLVT share | at most 25% | bank 14.9%, request table 16.5%, ECO top 2.90% | top_eco_1, make slvt |
| static IR drop | 0.5% a partition, 2.5% top | bank 0.36%, request table 0.42%, ECO top 1.92% (bump model) | top_eco_1 |
| scan shift | every chain of every level | all 12 chains of the assembled ECO top shift the pattern with no mismatch, the core chain with 4,527 registers; every partition chain as in top_route_6 | top_eco_1, make scan-shift |
| four-state reset | no control output unknown | pass, 400 edges, on release 1.0's RTL and on the patched RTL | make fourstate, fourstate-eco |
| routing layers | partitions M1-M6, top M1-M7 | held by the flow; sign-off routing check | top_eco_1 |

The SDC sets no clock-path slew limit, so `make clock-slew` has nothing to measure; sign-off's own clock
slew check (60 ps) passes at every pin at SS and FF, and fails at TT on one pin of the ECO top (62.7 ps).

Release 1.0's top as the fixed flow builds it (the ECO's start), from the same build and from a second build
of the top on the same partitions, which gave the same figures:

| figure | release 1.0 top, fixed flow | top_route_6 |
|---|---|---|
| sign-off | PASS, 29 checks | PASS, 29 checks |
| setup at SS, hold at FF | +25.9 ps, +7.3 ps | +23.6 ps, +8.9 ps |
| top cells, final | 23,299 | 23,276 |
| flat timing | worst setup +18.1 ps (func SS), worst hold +5.1 ps (FF, both modes) | worst setup +18.1 ps, worst hold +5.1 ps |
| skew across levels | 81.9 ps at SS, 59.4 ps at FF | 80.9 ps at SS |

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

It runs `signoff run signoff/rcc_top.toml --only lock,design,bench,mutants,coverage`, the same with
`lock,design,bench,mutants` on the patched design of `rcc_top-eco`, the bank's flow through placement, `signoff
run --early` on every level, and the floorplan and scan check on the placed bank. A trial with an empty HOME
on a clean clone of commit 025fa0b passed in 54 min on a machine that was running two top builds at the same
time; the aim is 20 min, and the ECO's mutants take the largest added share.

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
| `make eco-tree`, `eco-synth`, `eco-final` | release 1.1's ECO: the patched sources in build/eco, their synthesis, and the ECO stages on release 1.0's routed top to GDS in build/rcc_top_eco |
| `make signoff-eco`, `own-checks-eco`, `fourstate-eco` | `signoff run` on `rcc_top-eco`, and the own checks and four-state run on the ECO top |
| `make signoff` | every level to GDS, the ECO included, `signoff run` on each configuration, then the project's own checks on release 1.0's top and on the ECO top |
| `make release` | `make signoff`, then `signoff run --release` on every configuration in build/signoff/NAME.release |
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending is empty. The following limits of the release are known.

- `make signoff` was not run from an empty build folder without a stop at the release commit; the release
  build was made in steps at the commits that held the flow (above). Its `--release` runs: not run, since the ECO top is not signed off.
- The partitions still run the placer's mirroring step, whose order follows memory addresses. Their
  databases were equal in top_route_5, top_route_6 and the release build, but the same cause could move
  them.
- The ECO routes every net of the top again, so its wires are not those of release 1.0. Routing only the
  touched nets stalled (runs/top_eco_1.rst). The ECO added 536 cells against an estimate of 286, within its
  goal of 572, because its route session's slew repair (258 buffers) was not in the estimate.
- Skew across levels is set by the top's early merger head registers (doc/plan.rst, Clock and boundary
  budgets); a tree that balances each gated branch on its latest register would lower it. The tree is
  frozen by the ECO.
- The bank's worst slew is 0.300 ns at FF against 0.32 (6% margin), at the D pin of
  `u_miss_queue/g_entry[12].id[14]`, on the miss queue's write data. The ECO stage repairs slew with a 10%
  margin on the wires of the route before its own, and the wire that it routes again came out longer. The
  request table keeps 13.8% (0.2759 ns) and the ECO top 7.3% (0.2967 ns at `_18925_/B`, SS), under the 10% that repair aims at; the ECO routes every net again, so the new nets are among them.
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
