bank_route_14
=============

Hold at the bank's fill inputs when the layout comes out differently on another host, and the final stage's
LVT-to-RVT hold swaps that answer it. The run names used here:

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - bank_route_13, reqtab_route_14
     - ``make -j2 signoff-bank signoff-reqtab`` from an empty build folder at commit 4719cbe on this host
       (67 min), and their final stages again at the commit of the fix
   * - bank_route_14
     - a stand-in: the final stages of bank_route_13 and reqtab_route_14 with a hold margin of 12 ps in
       place of 2 ps, in a copy of the build folder, then ``signoff run`` on both partitions
   * - top_route_9
     - the top from synthesis to sign-off on this host, on the partitions of bank_route_13 and
       reqtab_route_14, and the project's own checks (``make -j3 signoff`` at commit 34d6312, then again
       with ``SIGNOFF_ARGS=--record`` at the commit of the records)

Report
------

``make signoff`` at commit 4719cbe from a clean checkout failed on two other hosts at the bank:

::

   rcc_bank:slack:hold/func/FF: -0.00018 ns (at least 0), fill_data[7] to u_fill_buffer/g_entry[0].value[7]$_DFF_P_/D;
     1 of 10022 endpoints miss, by 0.00018 ns in all
   rcc_bank:slack:hold/shift/FF: -0.00018 ns (at least 0), the same endpoint

On this host the same commit gives SIGNOFF PASS with the figures of bank_route_12 (setup +3.67 ps at SS,
hold +3.24 ps at FF), and that endpoint has 11.27 ps of hold slack at FF behind the input buffer and three
LVT delay cells (sign-off's FF extraction, read again in OpenROAD):

::

   134.41 v input external delay (mean clock arrival)
   153.09 v input2397/Y (BUFx2_ASAP7_75t_L)
   170.55 v hold_endpoint_25311/Y (HB1xp67_ASAP7_75t_L)
   180.14 v hold_endpoint_1365445/Y (HB1xp67_ASAP7_75t_L)
   190.94 v hold_endpoint_1645636/Y (HB1xp67_ASAP7_75t_L)
   172.56 ^ u_fill_buffer/g_entry[0].value[7]$_DFF_P_/CLK, clock uncertainty included
   11.27    slack (MET)

So the other hosts' bank layout differs from this host's, by enough to move one endpoint by 11.5 ps. The
cause of the difference was not traced. This host gave the same layout as before in every stage (final
DEF equal to bank_route_12's). Two more builds on this host with glibc's FMA or AVX-512 paths masked
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-FMA`` and ``-AVX512F,...``) placed the bank exactly as here and were
stopped after placement.

Cause
-----

After the ECO stage's repair every signal wire is routed again, and the final stage closes the last few ps
by changing cell flavors, which keeps every wire. For hold it changed SLVT cells to LVT only. A hold path
made of LVT cells alone, such as a fill input behind LVT delay cells, had no repair left at that stage, so
a layout that left it short failed sign-off.

Fix
---

The final stage (``flow/scripts/final.tcl``) now changes a cell on a hold path within 2 ps from SLVT to LVT,
or, where a buffer or delay cell is LVT, to RVT, wherever every path through the cell keeps 30 ps of setup.
RVT has the same footprint and pins. Only buffers and delay cells are taken, because the kit's RVT half
adders and XOR cells have other timing arcs at FF than at SS (``STA-1111`` when both are read). Only the
final stage reads the RVT LEF and Liberty (``flow/scripts/rvt.tcl``), so no repair stage can choose it. The
views, the hand-off SDC and read-back, both GDS writers, the floorplan and layout checks, flat timing and the
scan-shift simulation read RVT too. (The hand-off SDC read the RVT Liberty but not the RVT LEF, so it could
not link a netlist with RVT cells until commit d59c6c9; runs/handoff_rvt_1.rst.)

The stand-in below also found that the final stage crashed (signal 11 in ``sta::Properties::getProperty``)
when a hold path within the margin ended at an output port: the request table's ``open_data[32]`` path, at
the 12 ps margin. Reading a port's direction from a path point crashes this timer, so ports are now skipped
there. With the 2 ps margin no path to a port had been within reach on this host.

On this host neither partition has a hold path within 2 ps after routing (the final stage's own figures are
2.6 ps in the bank and 4.2 ps in the request table), so no cell changes: the final DEF, netlist, LEF and
Liberty views of both partitions are equal byte for byte to those before the change, and the GDS and SPEF
differ only in their dates.

Stand-in run
------------

The swaps have no failing layout to act on here, so bank_route_14 ran the final stage with a 12 ps margin on
the routed databases of bank_route_13 and reqtab_route_14 and took both through sign-off. The margin is the
stand-in's only change and was not committed.

::

   rcc_bank    result final flavor_swaps setup 32 hold 225     result final_swap cells 252
   rcc_reqtab  result final flavor_swaps setup 0 hold 92       result final_swap cells 92

The bank's 252 cells end as 204 RVT (108 HB1xp67, 90 BUFx2, 5 BUFx4, 1 HB2xp67), 16 LVT (from SLVT) and 32
SLVT cells, the request table's 92 as 91 RVT and 1 LVT.

.. list-table::
   :header-rows: 1

   * - figure, sign-off at FF
     - bank_route_13 (2 ps)
     - bank_route_14 (12 ps)
   * - bank endpoints within 12 ps of hold
     - 380
     - 194
   * - bank endpoints within 6 ps of hold
     - 41
     - 12
   * - bank, fill_data[7] to g_entry[0].value[7]
     - +11.27 ps
     - +14.84 ps (its input buffer made RVT)
   * - bank, worst hold
     - +3.24 ps
     - +3.24 ps
   * - bank, worst setup at SS
     - +3.67 ps
     - +3.67 ps
   * - request table, worst hold
     - +4.41 ps
     - +4.68 ps
   * - request table, worst setup at SS
     - +15.90 ps
     - +15.90 ps
   * - verdict
     - SIGNOFF PASS on both, 29 checks
     - SIGNOFF PASS on both, 29 checks (LVS, DRC windows, equivalence and gate-level simulation with the
       RVT cells)

The bank's worst hold endpoint in both runs, fill_data[11] to ``u_fill_buffer/g_entry[2].value[11]``, was
left as it was: its input buffer and its shared delay cell (both SLVT) also carry paths with less than 30 ps
of setup. A hold miss on such a path cannot be repaired by a flavor change.

Sign-off at the new flow
------------------------

``make -j3 signoff SIGNOFF_J=4`` ran at commit 34d6312 (first form of the fix), and again with
``SIGNOFF_ARGS=--record`` at commit d591a07 for the flow (with records and documents changed after it). The
second run made the final stages of every level, the views and GDS again, and every sign-off and own check.
``signoff run --release`` then ran on every level in its own folder.

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --record``
     - ``--release``
   * - rcc_bank (bank_route_13)
     - SIGNOFF PASS, 28 checks: setup +3.67 ps (SS), hold +3.24 ps (FF)
     - SIGNOFF PASS, 29 checks
   * - rcc_reqtab (reqtab_route_14)
     - SIGNOFF PASS, 28 checks: setup +15.90 ps, hold +4.41 ps
     - SIGNOFF PASS, 29 checks
   * - rcc_top (top_route_9)
     - SIGNOFF PASS, 29 checks with the level check: setup +18.18 ps, hold +8.21 ps, clock slew 41.5 ps,
       power 187.4 mW
     - SIGNOFF PASS, 30 checks

``runs/signoff.csv``, written again by ``--record``, did not change, so every recorded figure equals release
1.2's first sign-off (runs/top_route_8.rst). The own checks passed: flat timing with no violation in either
mode at SS and FF, skew across levels 83.1 ps at SS and 65.5 ps at FF, bank clock pins within 3.7 ps at SS
and 13.6 ps at FF, hold cells 3.27%, 3.70% and 1.58% of cell area, SLVT 15.01%, 15.41% and 9.82% of the
cells with no cell of another flavor than LVT and SLVT, scan shift through every chain of every level, the
four-state reset run and the floorplan check. The second run took 97 min from its start to the end of the
own checks.

Not checked
-----------

- The failing layout of the other hosts was not reproduced, so the fix has not acted on it. The endpoint
  there needs 0.18 ps. On this host's layout one RVT swap on that path (its input buffer) gave 3.56 ps.
- A hold miss whose buffers and delay cells all carry a path within 30 ps of setup stays a miss after the
  final stage.
- With RVT cells in the stand-in's bank, the scan-shift simulation of the bank's chains passed
  (``make scan-shift-bank OWN_FROM=views``: 2 chains of 2,421 flops, no mismatch). Flat timing across the
  levels and the hand-off read-back (``make views-check``) were not run on the stand-in here;
  runs/handoff_rvt_1.rst ran them later on a top laid out on its partitions (top_route_10). The read-back ran
  on its self-test case with RVT in the kit's lists.
