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
