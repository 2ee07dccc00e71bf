# erythrite-rcc

erythrite-rcc is the rendezvous context cache of a NIC. It records every outstanding remote get (1,024
slots), subtracts the byte count of each response fragment from the transfer's remaining length in one of
four banks of 256 context lines, and writes one completion when the last byte lands, at one fragment per
cycle. It is built hierarchically in the ASAP7 PDK at 800 MHz: one request-table partition (`u_reqtab`),
four instances of one bank partition (`u_bank0` to `u_bank3`) and a top, with 34 SRAMs.

![release 1.2 top, final layout (top_route_8)](runs/rcc_top_layout.png)

Release 1.2 carries release 1.1's register HIGH_WATER in the RTL and repairs three transfer-tracking faults
(doc/design_review.rst, findings 22 to 24): a fragment that waited in the request table for a stopped bank
was applied to a request accepted at or after it; a miss of a transfer issued again with a finished
transfer's ID joined that transfer's fill and was lost with it; and an open could pass an excess fragment
of the slot's earlier transfer waiting in its bank, which was then applied to the new line. The request
table, the bank and the top were laid out again from synthesis (runs/top_route_7.rst).

Release 1.2 is signed off. Its RTL and constraints are those of commit 0cd3e9c. Its flow is that of commit
d591a07, whose final stage can also change the buffers and delay cells of a last hold miss from LVT to RVT,
after a build of the bank on another host had left one fill input 0.18 ps short of hold at FF
(runs/bank_route_14.rst). On this host `make signoff` at that flow gave SIGNOFF PASS at every level with
`--record` (bank_route_13, reqtab_route_14, top_route_9: the partitions from an empty build folder at commit
4719cbe with their final stages made again, the top from synthesis), and every own check passed. No cell
changed flavor there, and the sign-off figures equal those of release 1.2's first sign-off
(runs/top_route_8.rst, with its run full_1 of `make signoff` in one piece). `signoff run --release` then
gave SIGNOFF PASS on rcc_bank (29 checks), rcc_reqtab (29) and rcc_top (30). The hand-off set was collected
from that build at commit d59c6c9 (`make views-check RUN_NAME=release_1.2`, PASS; runs/handoff_rvt_1.rst),
whose hand-off SDC reads the RVT LEF with the RVT Liberty; later commits change documents and records only.

Release 1.1 was a functional ECO on release 1.0's routed top (runs/top_eco_1.rst). Its scripts and patches
stay in the tree outside the build and CI (`eco/top_eco.mk`, `eco/*.patch`, `flow/scripts/eco_*.py`,
`flow/rcc_top/function_eco*.tcl`, `signoff/rcc_top_eco*.toml`) and run at commit 3d637fa (`make eco-final
signoff-eco`), where the HIGH_WATER patches still apply to release 1.0's sources.

## Targets and results

Figures of release 1.2's build (runs/top_route_7.rst, with the final stage of runs/top_route_8.rst), which top_route_9 repeated at the current flow (runs/bank_route_14.rst): the sign-off runs `signoff run --record` on each level
(`build/signoff/NAME`) and the project's own checks (the `make own-checks` targets with `OWN_FROM=views`, on the final views of every
level, `make fourstate`, `make check-floorplan-all`). SRAM paths rest on the kit's typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| hit throughput | 100% | 100% | bench, workload run |
| mixed throughput, one request per 16 fragments | at least 97.7% | 98.4% one line, 98.9% two lines | bench, workload run |
| response to completion | at most 14 cycles | 8 | bench |
| transfer tracking (findings 22 to 24) | a held fragment checked as at its handshake; a reissued ID's miss never served by the earlier fill; no open passes an earlier excess fragment | every case passes: reqfrag run (12 stale variants and their controls), errors run (the reissued ID, directed and from the model, and the excess fragment held behind a completion credit), reset run (fragments lost in a core reset just after a retire); the reqfrag and errors cases fail on the RTL before their repairs, and the reset case on counters that keep their value across a reset | bench |
| coverage | 90% of lines and branches | lines 100% (967 of 967), branches 99.0% (395 of 399) | rcc_top sign-off |
| mutants caught | 85% of the drawn set | top 100% (30 of 30) and 100% control (20 of 20), bank 90.0% (27 of 30) and 95% control, request table 93.3% (28 of 30) and 95% control | sign-off runs |
| cells | about 118,000 placed | 151,035 final over the instances (27,833 x 4, request table 16,673, top 23,030), 131,496 at placement; doc/plan.rst (Size) gives each class from release 1.0's run | top_route_7 |
| bank die | at most 9,300 um² | 174.53 x 53.19 um, 9,283.1 um² | bank_route_11 |
| request table die | at most 8,900 um² | 55.51 x 158.22 um, 8,783.1 um² | reqtab_route_12 |
| top die | at most 78,300 um², about three times as wide as tall | 487.08 x 160.65 um, 78,249 um², 3.03 to 1 | top_route_7 |
| utilization, placed | 53 to 55% bank, 51 to 53% request table | 54.14% and 51.67%; final 58.92% and 54.13% (reported only) | top_route_7, make utilization |
| channels between partitions | at most 12 um | 11.88 to 12.00 um | top_route_7, make utilization |
| request table, whole sign-off | SIGNOFF PASS | PASS, 28 checks: setup +15.9 ps, hold +4.4 ps, IR drop 0.41%, worst slew 0.2844 ns (SS), DRC on 36 of 96 windows | reqtab_route_13 |
| bank, whole sign-off | SIGNOFF PASS | PASS, 28 checks: setup +3.7 ps, hold +3.2 ps, IR drop 0.39%, worst slew 0.2988 ns (FF), DRC on 36 of 108 windows and two more draws of 36 | bank_route_12 |
| top, whole sign-off, func and shift | SIGNOFF PASS | PASS, 29 checks: setup +18.2 ps at SS, hold +8.2 ps at FF, worst slew 0.2968 ns at `eco_slew_3_12793/A` (FF), clock slew 41.5 ps, IR drop 2.12%, DRC on 167 of 833 windows, LVS clean, equivalence proved (func and shift), both partitions' runs PASS on the same GDS | top_route_8 |
| flat timing, func and shift, SS and FF | met | met: worst setup +3.67 ps (func SS), worst hold +4.95 ps (FF, both modes); shift SS +6,833.60 ps, FF +7,051.93 ps | make flat-timing |
| partition spread (skew) | 80 ps | bank 65.6 ps, request table 58.1 ps at SS, SRAM pins included | make clock-table |
| skew across levels | 100 ps | 83.1 ps at SS, 65.5 ps at FF | make clock-table |
| bank clock pins | within 15 ps of each other | 3.7 ps at SS (238.1 to 241.7 ps), 13.6 ps at FF | make clock-table |
| insertion delay, flat | 595 ps core, 714 ps divided | core up to 526.6 ps, divided up to 506.1 ps at SS | make clock-table |
| hold buffers | under 8% of cell area a level | bank 3.27%, request table 3.70%, top 1.58% | make hold-share |
| SLVT share | at most 25% | bank 15.0%, request table 15.4%, top 9.8% | make slvt |
| static IR drop | 0.5% a partition, 2.5% top | bank 0.39%, request table 0.41%, top 2.12% (bump model) | sign-off runs |
| scan shift | every chain of every level | every chain of both partitions and all 12 chains of the assembled top (26,230 scan flops) shift the pattern with no mismatch | make scan-shift |
| four-state reset | no control output unknown | pass, 400 edges | make fourstate |
| routing layers | partitions M1-M6, top M1-M7 | held by the flow; sign-off routing check | sign-off runs |

The SDC sets no clock-path slew limit, so `make clock-slew` has nothing to measure; sign-off's own clock slew
check (60 ps) covers every clock pin at SS, TT and FF.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (`rcc_pkg.sv` holds the sizes) |
| sim/ | simulation models of the SRAM macros (with the LEF's pins) and of the kit clock gate |
| tb/ | self-checking top-level testbench, 12 runs |
| eco/ | release 1.1's top ECO (patches, `top_eco.mk`), kept outside the build; it runs at commit 3d637fa |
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
A trial of `.ci/run` with an empty HOME on a clean clone of commit d59c6c9 passed in 13 min 19 s, with a
sign-off run beside it on the same machine.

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
| `make handoff-rvt`, `handoff-rvt-selftest` | each partition's hand-off SDC made from its views netlist with RVT cells (one LVT hold buffer made RVT where the final stage chose none); the self-test runs it with the script of commit d591a07, which lacks the RVT LEF, and passes only on its misses |
| `make signoff` | every level to GDS, `signoff run` on each configuration, then the project's own checks |
| `make release` | `make signoff`, then `signoff run --release` on every configuration in build/signoff/NAME.release |
| `make model` | Murphi models (outside CI) |

Stages rebuild on the sha256 of their inputs, so a fresh checkout with a kept build folder rebuilds only
what changed.

## Open items

signoff/pending is empty. The following limits of the release are known.

- `make release` was not run as one target. The `--release` runs were started by hand on the build of
  top_route_9, after its `make signoff`, whose partitions came from a build at commit 4719cbe with their
  final stages made again (runs/bank_route_14.rst).
- The layout differs from one host to another. A bank built on another host at commit 4719cbe missed hold by
  0.18 ps at FF (`fill_data[7]` to `u_fill_buffer/g_entry[0].value[7]`), where this host's build keeps
  11.27 ps, and the cause of the difference was not traced. The final stage's RVT swaps were therefore not
  run on a failing database, only in a stand-in with a 12 ps margin (bank_route_14: 204 RVT cells in the
  bank and 91 in the request table, SIGNOFF PASS on both). A hold miss whose buffers and delay cells also
  carry a path within 30 ps of setup is not repaired by them. The bank's worst hold path, `fill_data[11]` at
  +3.24 ps, is such a path.
- Partitions that hold RVT cells were built only as stand-ins with a 12 ps hold margin (bank_route_14, and
  the top laid out on them, top_route_10; runs/handoff_rvt_1.rst). On them the views, the hand-off set and
  its read-back, `make handoff-rvt`, flat timing, the clock table, scan shift of every level, hold share,
  SLVT share, utilization and the sign-off of every level ran and passed; `--release`, the four-state run
  and the floorplan check were not run on them.
- The GDS rules depend on the dates of `flow/scripts/gds.py` and `flow/scripts/top_gds.py`, not on their
  content, so a fresh checkout writes every GDS again with new dates. The release build's GDS files written
  so at commit d59c6c9 equal those that sign-off read apart from those dates (runs/handoff_rvt_1.rst).
- The bank keeps 3.7 ps of setup slack at SS, against 14.8 ps in release 1.0: the open wait's compare sits
  beside the set lookup in the bank's command selection, and the bank is 1.6% wider at a higher density.
- Bank clock pins are within 13.6 ps of each other at FF against 15 ps. The routed trunk leaves the west
  banks later than the east ones, and the top's ECO stage makes five cells of the west branches SLVT to
  bring them back; the plan's clock buffers are otherwise LVT. A tree balanced on routed wires would do
  better.
- The power stage puts 120 nm M4 patches on the vias onto the memories' supply bars, which keep the router
  clear of them, and the final stage takes the patches off and replaces each such via by one row of cuts with
  a 72 nm M4 enclosure that lies inside the bar (runs/top_route_8.rst). Making that via in the power stage
  would be the plain form. It changes no wire and lays out every level again, so it was left for the next
  layout.
- The top's GDS writer gives short stubs with an explicit zero extension the default extension, because the
  database and the DEF reader apply that extension at different ends (3 stubs in top_route_8; the partitions'
  GDS matched their databases without it).
- Worst slew margins are under the 10% that repair aims at: bank 0.2988 ns at FF (6.6%), request table
  0.2844 ns (11.1%), top 0.2968 ns at `eco_slew_3_12793/A` (FF, 7.2%).
- The DRC deck ran on the windows that sign-off draws, not on the whole die. The kit has no LVS deck, so
  LVS traced the GDS's metal and vias to the cells' pins and extracted no device.
- The SRAMs have typical-only timing views, so every path through them, and power and IR drop, are
  estimates.
- Utilization is judged at placement. The tree, hold and slew cells take the routed databases to 58.92%
  (bank) and 54.13% (request table), which is reported and not judged.
- The errors run holds finding 24's excess fragment behind a completion credit in bank 2 only, so the
  other banks and the other fragment-credit positions are not driven into that case.
- The partitions still run the placer's mirroring step, whose order follows memory addresses; the top does
  not (runs/top_repeat_1.rst).
- Mutants that the bench does not catch: request table 2 of 30 and 1 of 20 control, bank 3 of 30 and 1 of 20
  control, top none (30 of 30 and 20 of 20). The reasons for each are in doc/plan.rst (Surviving mutants), from reading the RTL,
  not from proof; the request table's control survivor is the design itself (a reset value of 0 stuck at 0).

doc/design_review.rst lists the review findings and the test of each, doc/model.rst the model-checking
results, and doc/integration.rst the views, budgets, clocking and reset order for chip integration.
