bank_route_6
============

The bank of commit 7f75979, rebuilt from its power grid: the M5 straps of the memories' macro grid at a
pitch of 1.2 um and 0.216 um wide (2.4 um and 0.12 um before), with the input budgets of bank_route_5.
The final stage started from ``route.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_5
     - bank_route_6
   * - IR drop, VDD / VSS (sign-off ``ir`` check)
     - 0.87% / 0.59%
     - 0.40% / 0.27%
   * - setup at SS, final (ps)
     - -4.8 (TNS -65.0)
     - -8.4 (TNS -62.7)
   * - hold at FF, final (ps)
     - +1.2
     - +2.5
   * - hold cells, share of cell area
     - 3.37%
     - 2.92%
   * - spread at SS, final (ps)
     - 59.4
     - 46.7
   * - cells, final
     - 27,559
     - 27,159

The drop is now led by the register tree's root buffer (2.82 mV at ``clkbuf_0_clk_regs``), and the tag
memories read 1.92 mV on VSS. The LEF abstract is unchanged, so the top's routing stands. Setup still misses
on a few input paths into the buffer entries, which the ECO stage repairs.

ECO stage and sign-off
----------------------

The ECO stage of commit 2101f68 made 63 delay cells lighter; its ``repair_timing`` stopped on RSZ-0074 (a
net it could not rebuild from the stored global route), which the stage now reports and passes. Every
signal wire was routed again without a marker::

   result eco lightened_delay_cells 63
   result eco repair_timing_failed RSZ-0074
   result eco drc 0
   result final slow setup_slack_ps 7.0
   result final fast hold_slack_ps 2.6

Its whole sign-off (``build/signoff/rcc_bank.s4``) gave SIGNOFF PASS in both modes: setup +7.0 ps, hold
+2.6 ps, IR drop 0.40%, spread 38.6 ps, 27,159 cells. Its DRC drew 36 of the die's 120 windows. The top's
DRC, which draws windows over all four instances, then found 1,292 M4.W.3 markers over the tag memories
(the first at 277.55, 73.49 um, in ``u_bank1``). A second draw of the bank's own DRC (``--seed 2``,
``build/signoff/bank_drc_seed2``) passed as well. The likeliest cause is the VIA45 arrays of the wider
macro-grid straps, whose M4 enclosures take a width that the rule forbids, but this is not yet confirmed in
the bank alone; a run over every window of the bank, or straps back at 0.12 um on the 1.2 um pitch, will
tell.
