bank_placed_1
=============

The first bank from the full RTL, synthesized and placed on the floorplan that the flow derives from the
synthesized area (``make bank-place``). Timing is read at SS in func with ideal clocks, scan flops, clock gates,
5% OCV derates (10% on the memories) and 40 ps of setup uncertainty.

Synthesis gave 18,104 cells and 2,855 um2 of cell area with scan flops, against 22,000 cells and about
2,640 um2 in the plan. Cells are larger than the plan's 0.12 um2 on average (0.158 um2), so the bank takes
173.0 x 44.0 um of core at the height that the top is built around, not 150 x 44 um.

Global placement left 379 endpoints failing, and the placement repair closed them::

   Iter | Resized | Inserted |     WNS |  Viol | Worst
      0 |       0 |        0 | -93.475 |   379 | u_lookup/line_valid\[0\]$_SDFF_PN0_/D
  final |      34 |       11 |   2.573 |     0 | u_lookup/g_tag\[0\].u_tag/u_macro/wd_in[25]

The worst path after repair runs from the fill buffer's read pointer through the miss queue's match logic and
the lookup's tag-write select into the tag memories' write data, 32 cells deep::

   Startpoint: u_fill_buffer/read_pointer[1]$_SDFFE_PN0P_
   Endpoint: u_lookup/g_tag[1].u_tag/u_macro
   ...
   1157.0   data arrival time
      3.0   slack (MET)

The second is an input that reaches logic before its register, against the partition contract::

   frag_valid (input port) -> u_frag_buffer.count[1]$_SDFF_PN0_   7 cells   3.7 ps

Both pass here, but with no margin for the clock tree, so they go to the RTL owners. Global routing of the placed
bank shows no overflow (30% of the tracks in use, M2 the busiest at 49%).

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - placed
   * - cells
     - 18,381 (with port buffers)
     - 18,378
   * - WNS / TNS (ps)
     - -93.5 / -8,765
     - 0 / 0 (slack +3.0)
   * - hold at FF, ideal clocks (ps)
     -
     - -16.2
   * - SLVT share
     - 25.9% after synthesis
     - 19.6%
   * - utilization
     - 49.4%
     - 49.9% (target 54% after the tree and hold buffers)

Not checked here: the clock tree, hold repair, routing and parasitics. The memories have a typical view only,
so every figure on a memory path is an estimate.
