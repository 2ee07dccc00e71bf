top_route_7
===========

The release 1.2 build: every level laid out again from synthesis, with HIGH_WATER in the RTL and the
repairs of design review findings 22 to 24 (``rtl/rcc_reqtab_response.sv``, ``rcc_reqtab_request.sv``,
``rcc_reqtab.sv``, ``rcc_bank_miss_queue.sv``, ``rcc_bank_lookup.sv``, ``rcc_bank.sv``). The build folder
started empty on this machine. The partitions are bank_route_11 and reqtab_route_12. ``make signoff`` was not
run in one piece: the stages were built by ``make`` in the steps below as the flow changed, each stage
rebuilding on the content of its inputs, and the sign-off runs were started by hand with the commands of
``make signoff`` (``signoff run --record``) once the levels were final.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - cause and change
   * - bank floorplan at 54%
     - ``result die_um 176.040 x 53.190``: 9,364 um² against the 9,300 um² goal. The open wait's slot
       compares added 96 um² to the miss queue and 21 um² to the lookup (3,836.6 against 3,720.2 um²
       synthesized). The bank's target became 54.5%, inside its 53 to 55% band: 174.53 x 53.19 um, 9,283 um²,
       54.1% placed with taps.
   * - bank, first sign-off
     - SIGNOFF FAIL on hold alone: -1.7, -0.5 and -0.3 ps at FF at ``logic_rst_n``, ``buffer_credit_in`` and
       ``staging_credit_in``, input registers clocked 37 ps after the mean arrival. Each already had a delay
       cell, and the delay-cell rule left them because setup at the load was under 60 ps. The ECO stage now
       makes the delay cell on such a path one size larger while setup there keeps 20 ps
       (``result eco upsized_delay_cells 26``).
   * - request table, fragments in flight
     - A probe on the repaired RTL showed a third fault (finding 24): an open passed an excess fragment of
       the slot's earlier transfer in the bank, and the new transfer never completed. The first repair, queues
       of sent slots, grew the synthesized request table by 176 um² and its outline to 57.46 x 158.22 um
       (9,091 um² against 8,900). Four counters replaced it: 1,929.1 um², 55.51 x 158.22 um, 8,783 um².
   * - bank, second sign-off
     - SIGNOFF FAIL on DRC alone, two M4.AUX.3 markers (``M4 may not bend``) at (76.38, 34.61) and (76.60,
       34.61), the corners of the 120 nm M4 patch that the power stage puts on a via onto the 96 nm top
       supply bar of ``u_update/g_line[0]``. Sign-off draws the memory from its LEF pins, so the patch sticks
       out of the bar. The deck's windows had not covered such a bar in earlier builds. The final stage takes
       the 2,000 patches of the bank off before the GDS (``result final memory_bar_patches_removed 2000``; the
       request table has none). The top then read the bare enclosures as M4.W.3 (below), and the bank's GDS
       writer now draws those bars whole.
   * - top
     - built once both partitions' views were final, since the top's floorplan stamp now reads their
       timing views as well as their abstracts (the bank's Liberty changed with the patches taken off).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_11
     - bank_route_10 (release 1.0)
     - reqtab_route_12
     - reqtab_route_11 (release 1.0)
   * - die
     - 174.53 x 53.19 um
     - 171.72 x 53.19 um
     - 55.51 x 158.22 um
     - 54.86 x 158.22 um
   * - cells, final
     - 27,833
     - 26,480
     - 16,673
     - 16,626
   * - setup at SS, sign-off
     - +3.7 ps
     - +14.8 ps
     - +15.9 ps
     - +26.7 ps
   * - hold at FF, sign-off
     - +3.2 ps
     - +2.9 ps
     - +4.4 ps
     - +6.5 ps
   * - worst slew
     - 0.2988 ns at FF
     - 0.300 ns at FF
     - 0.2844 ns at SS
     - 0.2759 ns
   * - IR drop
     - 0.37%
     - 0.36%
     - 0.41%
     - 0.42%
   * - mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30
   * - sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS

Flow lines of the bank::

   result eco_before slow setup_slack_ps -18.4
   result eco_before fast hold_slack_ps -6.5
   result eco repair_timing_failed RSZ-0074
   result hold_endpoint_cells 241
   result eco upsized_delay_cells 26
   result eco_repair slow setup_slack_ps 1.1
   result eco_repair fast hold_slack_ps 4.8
   result final flavor_swaps setup 32 hold 0
   result final setup_slack_ps 3.7

The bank's setup margin fell from +14.8 to +3.7 ps. The open wait's compare sits beside the set lookup in the
selection, and the bank is 1.6% wider at a higher density. Its ECO stage's timing repair stopped on
RSZ-0074 as in bank_route_6 and left setup to the lighter delay cells and the final stage's 32 Vt swaps.

Top
---

The top was built from floorplan to GDS in 84 minutes on the final partition views (die 487.08 x 160.65 um,
78,249 um² against the 78,300 um² goal; 18,073 cells placed, 23,030 final). Its first database passed every
sign-off check but two::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 74.378 ps (at most 60), u_spill_buffer.spill_data[25]$_DFFE_PP_/CLK; 1 of 4649 pins over
   clock_table: FAIL (1 misses)
   MISS FF: bank clock pins spread over 16.6 ps, limit 15 ps

The register ``spill_data[25]`` sat 78 um north of its leaf buffer, near its port, with 80 ps of slew at SS
on the routed wire. The four bank clock pins were within 1.3 ps (SS) and 7.1 ps (FF) at the tree, and the
routed trunk left the west pair 13.0 and 16.6 ps after the east pair. The ECO stage now gives a register
clock pin over 50 ps at the slow corner a clock buffer beside it, and after routing makes the LVT cells of the
latest bank pin's own H-tree branch SLVT until the pins are within 6 ps or the branch has no LVT cell left::

   result eco clock_slew_pin u_spill_buffer.spill_data[25]$_DFFE_PP_/CLK slew_ps 79.2
   result eco bank_pin fast u_bank0 arrival_ps 149.9
   result eco bank_pin fast u_bank1 arrival_ps 138.1
   result eco bank_pin fast u_bank2 arrival_ps 150.6
   result eco bank_pin fast u_bank3 arrival_ps 138.4
   result eco bank_pin_slvt_cells 5

Both west branches ran out of LVT cells at 12.5 ps (FF), so the pins stay within 13.6 ps in the clock table,
1.4 ps under the target. The second sign-off run then failed LVS alone::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 481.656 137.817 um

The DEF gives net7406 a 3 nm M2 stub after a via, ``( 481650 * ) ( 481653 * 0 )``. The database applies the
zero extension at the near point and KLayout's DEF reader at the far one, so 9 nm of the database's wire
were missing from the GDS. ``flow/scripts/top_gds.py`` now gives such short stubs the default extension
(7 in the top), which covers both readings; only the GDS changed.

The third sign-off run failed the routing check::

   FAIL  routing      5 of 16 items passed
           fail rules/Min_Area/M2: 16271 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The bank-pin step extracted parasitics in the ECO session and saved the database after it, which dropped every
patch of the detailed router. The ECO stage now writes the routed database before that extraction, writes the
chosen swaps to ``reports/eco_bank_pin_swaps.txt`` and makes them in a second session
(``flow/rcc_top/eco_swap.tcl``), as the final stage does with its flavor swaps. The stage was run again.

The fourth run failed DRC alone::

   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 1167 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (79.50, 90.35) in rcc_top, (79.28, 90.35) in rcc_top, (78.30, 90.35) in rcc_top and 1164 more

The markers lie on the bank's memory supply bars. The top draws no bar inside a partition, so with the power
stage's patches taken off, the 96 nm via enclosures stood alone, which the patches had been made for. The bank's
GDS writer (``flow/scripts/gds.py``) now draws each bar that carries such an enclosure 12 nm taller on both sides
over its whole length: alone in the top it is 120 nm wide, and in the bank's own sign-off, which draws the bar
from the LEF pins, it is a plain rectangle (240 bars in the bank, none in the request table). Only the GDS
changed; the bank's database and views, and so the top's layout, stayed as they were. The bank and the top were
signed off again.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - last ``signoff run --record``
   * - rcc_bank
     - SIGNOFF PASS, 28 checks: setup +3.7 ps (SS), hold +3.2 ps (FF), IR drop 0.37%, worst slew 0.2988 ns (FF),
       mutants 27 of 30 and 19 of 20, with the whole memory bars in its GDS
   * - rcc_reqtab
     - SIGNOFF PASS, 28 checks: setup +15.9 ps, hold +4.4 ps, IR drop 0.41%, worst slew 0.2844 ns (SS),
       mutants 28 of 30 and 19 of 20
   * - rcc_top
     - SIGNOFF FAIL, 27 checks passing: setup +18.2 ps (SS), hold +8.2 ps (FF), worst slew 0.2968 ns at
       ``eco_slew_3_12793/A`` (FF), clock slew 41.5 ps, IR drop 2.10%, LVS clean, coverage lines 100% (967 of 967), branches 99.0% (395 of 399), mutants 30 of 30
       and 20 of 20; failed: DRC (92 M4.S.2 markers) and levels

The top's fifth run failed DRC on 92 M4.S.2 markers (``Min. horizontal spacing between M4 : 40nm``), e.g. at
(353.41, 109.22), where the whole bars of ``u_bank3/u_update/g_line[1]`` end 40 nm or less from the wires to the
memory's pins on its left edge. In the bank's own run those bars are the memory's LEF pins and their ends pass.
The level check failed because the request table's GDS was written again after its run (same layout, a new
file), and the bank's last run ran beside the top's. Both stand in signoff/pending. A via onto the bars whose M4
enclosure is 120 nm, made in the power stage, would leave neither a bare 96 nm enclosure nor a drawn bar, and
needs every level built again, which this session had no time left for.

The bench, coverage, mutants and gate-level runs of the partitions were also run with the final testbench
(``--only lock,design,bench,coverage,mutants,gatesim``, ``build/signoff/rcc_bank.tb_final`` and
``rcc_reqtab.tb_final``): all pass with the same figures.


Own checks
----------

Run with ``OWN_FROM=views`` on the final views of all three levels (``make flat-timing clock-table
clock-slew hold-share utilization slvt scan-shift``, ``make fourstate check-floorplan-all``): every one
passes.

.. list-table::
   :header-rows: 1

   * - check
     - top_route_7
   * - flat timing, func SS
     - setup +3.67 ps, hold +24.75 ps
   * - flat timing, func FF
     - setup +214.08 ps, hold +4.95 ps
   * - flat timing, shift SS / FF
     - setup +6,833.60 / +7,051.93 ps, hold +24.75 / +4.95 ps
   * - skew across levels
     - 83.1 ps at SS, 65.5 ps at FF (limit 100)
   * - bank clock pins
     - within 3.7 ps at SS, 13.6 ps at FF (limit 15)
   * - latest core and ``clk_reg`` arrival
     - 526.6 ps and 506.1 ps at SS (limits 595 and 714)
   * - partition spread
     - bank 65.6 ps, request table 58.1 ps at SS (limit 80)
   * - hold buffer share
     - bank 3.27%, request table 3.70%, top 1.58% (limit 8%)
   * - SLVT share
     - bank 15.01%, request table 15.41%, top 9.82% (limit 25%)
   * - utilization, placed
     - bank 54.14%, request table 51.67%
   * - channels
     - 11.88 to 12.00 um (limit 12)
   * - scan shift
     - every chain of both partitions and all 12 chains of the assembled top (26,230 scan flops)

Not run on this build: ``signoff run --release``, ``make views`` and ``views-check``.

