reqtab_route_1
==============

The request table from ``placed.odb`` through the clock tree, routing and fill to ``final.odb`` and
``final.gds``, followed by the first whole sign-off run (``signoff run signoff/rcc_reqtab.toml``).

Clock tree
----------

The tree is built on the register sinks alone. The sixteen memory clock pins are taken off the clock net
before the tree and joined to it afterwards, each memory through a BUFx12 fed from the net that feeds the
nearest ungated leaf buffer.

The first attempt joined each memory pin straight to the nearest leaf net. The nearest leaf was sometimes
behind a clock gate, which would have gated the memory with an unrelated enable, and the memories arrived
45 ps after the registers around them::

   late 264.5 u_store.u_sram0/u_macro/rclk clknet_leaf_11_clk_regs
   result cts_tree slow skew_ps 80.3

A BUFx4 of its own per memory made it worse (skew 98.9 ps), because each memory clock pin loads 25 fF. With
a BUFx12 fed one level up, the memories land among the registers and the spread is 58 ps at SS.

Hold
----

Every data input must tolerate a change at the mean clock arrival, and every output must hold 70 ps past
it. At SS the 5% derates on 210 ps of tree alone cost 21 ps, so the inputs fail hold at the slow corner as
well as at the fast one. The LVT delay cells (HB1xp67 to HB4xp67) are freed for hold repair only.
``repair_timing -hold`` leaves the paths to output ports and a few inputs (RSZ-0064), so a delay cell is put
in front of each endpoint that still fails while its setup slack exceeds 60 ps.

Sign-off findings and fixes
---------------------------

The first sign-off run failed the structure check on both scan outputs::

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

Stitching moves each ``scan_out`` port to the last flop of its chain, and the old net keeps the port's name
with its tie cell and buffer, so a netlist written from the database drives the port twice. The clock-tree
stage now removes cells that drive nothing before anything else.

The same run failed the slew limit on 2,201 scan-enable pins (52 ns at SS). Case analysis holds
``scan_en`` and ``test_mode`` constant, so ``repair_design`` never buffered them. They are now freed for one
``repair_design`` after the tree and held again. The bench did not build, because the top's bench also
needs the models of the bank's and the top's memories, which the configuration now lists.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cts
     - global route
     - final
     - sign-off
   * - setup slack at SS (ps)
     - +0.2
     - +2.1
     - +6.5
     - +4.5
   * - hold slack at FF (ps)
     - +5.8
     - +9.7
     - +2.1
     - +3.7
   * - hold slack at SS (ps)
     - +17.9
     - +29.1
     - +19.8
     - +20.4
   * - mean insertion at SS / FF (ps)
     - 208.9 / 124.6
     - 216.8 / 129.8
     - 206.1 / 123.5
     - 205.8 / 123.4
   * - spread at SS / FF (ps)
     - 58.4 / 32.1
     - 57.4 / 32.2
     - 57.0 / 32.0
     - 46.2 (skew)
   * - hold cells, share of cell area
     - 1,068, 4.45%
     - 1,086, 4.52%
     - 1,086, 4.52%
     -
   * - overflow, router markers
     -
     - 0
     - 0
     - 0
   * - cells, SLVT share
     - 16,196, 16.9%
     - 16,220, 16.9%
     - 16,220, 16.9%
     -

The second sign-off run ended ``SIGNOFF FAIL`` with 25 checks passed and two failed. DRC, LVS, routing, IR
drop (0.36%), clocks (slew 43 ps), port skew (15 ps) and slack in both modes passed. The remaining faults:

- ``electrical``: 14 pins over the 320 ps slew limit at SS (``u_slot_table/place1648/A`` at 379 ps). The
  global-route estimate read them under the limit, and the extracted slews are up to 18% higher.
- ``gatesim``: ``test=reset`` fails from ``seed2`` and ``ones`` with both the synthesized and the final
  netlist, on the assertion at ``rcc_bank_spill.sv:106`` in ``u_bank2`` (spill buffer credits above their
  maximum after reset). The RTL bench passes, so the netlist's behaviour from a random start state differs
  from the RTL's.

Second run
----------

The global-route stage now repairs slew with a margin of 20% (``repair_design -slew_margin 20
-cap_margin 10``), and the level was rebuilt from ``cts.odb``. Global route read setup +0.6 ps and hold
+10.0 ps, detailed routing ended with no marker, and the final database reads setup +5.4 ps at SS and hold
+2.4 ps at FF, with a spread of 54.6 ps at SS and 30.8 ps at FF around mean insertions of 205.1 and 123.0 ps.

The second whole sign-off run ended ``SIGNOFF PASS`` with 27 checks passed (setup +2.9 ps, hold +4.7 ps,
electrical clean). ``test=reset`` passed this time from every seed with the same synthesized netlist, so
the earlier failure is intermittent and stays open for the bench.

Memory paths are estimates, since the memories have a typical view only. The views in
``build/rcc_reqtab/views`` were written from this database, one corner a session, from a copy of the
constraints without ``set_driving_cell``. Their own hold slack at FF reads +4.9 ps against +2.4 ps with the
input drivers.
