top_route_8
===========

Release 1.2's final stage run again at every level on the routed databases of top_route_7 (partitions
bank_route_12 and reqtab_route_13, the final stages of bank_route_11 and reqtab_route_12), with one change:
the vias onto the memories' M4 supply bars. Then ``make signoff`` was run in one piece from an empty build
folder on a clean clone (run full_1).

Cause
-----

The memories have no layout. Each one's supply pins are M4 bars 96 nm tall, which sign-off draws from the LEF
pins only where the memory is a black box of the level under test, so in the top's run the bars inside a
partition are not drawn at all. The power stage's via onto a bar (``via4_5_216_96_2_1_250_58``, two rows of
216 x 24 nm cuts) has an M4 enclosure of the bar's full height. Three forms of that enclosure had each failed
one level in top_route_7:

.. list-table::
   :header-rows: 1

   * - form
     - failed
   * - 120 nm patch over each enclosure (power stage)
     - bank: M4.AUX.3, 2 markers (``M4 may not bend``), where the patch sticks out of the drawn bar
   * - bare 96 nm enclosure
     - top: M4.W.3, 1,167 markers (even multiple of the M4 width), where no bar is drawn
   * - bar drawn whole, 120 nm, in the partition GDS
     - top: M4.S.2, 92 markers, where the bar ends within 40 nm of the wires to the memory's edge pins

Fix
---

The final stage (``flow/scripts/final.tcl``) takes the power stage's patches off as before, and replaces
each via whose M4 enclosure is an even multiple of the M4 width over a memory by a via of the same rule with
one row of cuts, an M4 enclosure of 72 nm (24 nm beyond the cut on both sides, three times the M4 width)
and an M5 enclosure of the cut. The enclosure lies inside the bar wherever the bar is drawn, and is a legal
width where it is not. The partition GDS writer no longer draws bars. The patches stay in the power stage,
where they keep the router 12 nm further from the bars (the GDS writer's bar drawing of top_route_7 is at commit a441d64), and changing that stage would have laid out every
level again for no change in the wires.

::

   result final memory_bar_patches_removed 2000 bar_vias_replaced 2000      (bank)
   result final memory_bar_patches_removed 0 bar_vias_replaced 0            (request table, top)

The bank's views written after the change (LEF, Liberty at three corners, netlist) are byte for byte those
of bank_route_11, and the SPEF differs only in its date line, so the top's stamps stood and only its final
stage and GDS were made again. The bank's drop rose from 0.37% to 0.39% with half the cuts on the bars.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run --record``
   * - rcc_bank
     - SIGNOFF PASS, 28 checks: setup +3.7 ps (SS), hold +3.2 ps (FF), IR drop 0.39% (VDD), worst slew
       0.2988 ns (FF), clock slew 36.8 ps, DRC on 36 of 108 windows
   * - rcc_reqtab
     - SIGNOFF PASS, 28 checks: setup +15.9 ps, hold +4.4 ps, IR drop 0.41%, worst slew 0.2844 ns (SS),
       clock slew 24.3 ps, DRC on 36 of 96 windows
   * - rcc_top
     - SIGNOFF PASS, 29 checks, the level check included (both partitions' runs on the same GDS say PASS):
       setup +18.2 ps (SS), hold +8.2 ps (FF), worst slew 0.2968 ns (FF), clock slew 41.5 ps, IR drop
       2.12% (VDD) and 1.41% (VSS), DRC on 167 of 833 windows, LVS clean, coverage lines 100% and branches
       99.0%, mutants 30 of 30 and 20 of 20

The bank ran twice, because a first top run was started through ``make signoff-top``, which runs the
partitions' sign-off again and so emptied the bank's folder; the second bank run and the top's then ran one
after the other. Two more draws of the bank's DRC windows (``--only drc --seed 2`` and ``--seed 3``) found
no marker beyond the stock rules. The top's power figure in runs/signoff.csv now counts each partition copy
with its own run's power (187.4 mW), since the level check found those runs.

Own checks, ``OWN_FROM=views`` (``make flat-timing clock-table clock-slew hold-share utilization slvt
scan-shift``): every one passes with top_route_7's figures. The views of every level written after this final stage equal
top_route_7's apart from the SPEF's date line (the top's were compared after ``make top-views``), so the
flat timing runs were taken as up to date by their own stamps and not run again; the clock table, hold share,
utilization, SLVT share and scan shift ran again.

Release bars
------------

``signoff run --release`` on each configuration, on this build folder, after the runs above
(``build/signoff/NAME.release``): rcc_bank SIGNOFF PASS (29 checks), rcc_reqtab SIGNOFF PASS (29),
rcc_top SIGNOFF PASS (30).

Hand-off
--------

``make views-check RUN_NAME=release_1.2`` on this build folder: the hand-off set of every level (manifest at
commit cb2e3f2) was read back in OpenROAD, sta and KLayout, and views_check passed. It does not judge the
Liberty figures, the SPEF values or the GDS below its top cell.

full_1: make signoff from an empty build folder
-----------------------------------------------

``make -j3 signoff SIGNOFF_J=5`` on a clean clone of commit 0cd3e9c with an empty build folder, from 20:27
to 00:18 (3 h 51 min). The clone was brought to commit cb2e3f2, which changes only the records and empties
signoff/pending, while the top's layout was being built and before the top's sign-off run; with the older
runs/signoff.csv the top's record check would have compared its power with a figure that left out the
partitions.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - rcc_bank, rcc_reqtab, rcc_top layout
     - final databases equal this build's (DEF equal apart from the date line)
   * - ``signoff run`` (with ``--record``)
     - rcc_bank SIGNOFF PASS (29 checks), rcc_reqtab SIGNOFF PASS (29), rcc_top SIGNOFF PASS (30), with the
       figures above
   * - own checks, on sign-off's own netlists and parasitics
     - every one PASS: flat timing func SS setup +3.67 ps and hold +24.75 ps, func FF +214.08 and +4.95 ps,
       shift SS +6,833.60 ps, shift FF +7,051.93 ps; skew across levels 83.1 and 65.5 ps; bank clock pins
       within 3.7 and 13.6 ps; scan shift through every chain; four-state reset; floorplan on every level

A trial of ``.ci/run`` with an empty HOME on a clean clone of commit cb2e3f2 passed in 18 min 49 s.
