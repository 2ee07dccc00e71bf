bank_route_2
============

The bank with registered input-buffer gate enables and head registers (commits 5a864ee and d74e9dc), on the taller outline (53.73 um core, die 190.9 x 55.9 um), from synthesis to ``final.gds``.
The chains were restitched by clock net after the tree, and hold was repaired on shared nets first.

Synthesis gave a standard-cell area of 3,739 um², placement 23,740 cells at 45.9% and WNS -1.3 ps at SS.
The first tree of this run, with the chains still in location order, needed 4,787 hold cells (8.74% of the
cell area, against 8%), because 2,604 of the 3,855 endpoints within 10 ps of hold were scan inputs between
neighbours on different clock nets. Restitching cut the steps between clock nets from 1,940 and 1,902 to
263 and 280, and the hold cells to 2,847 (4.27%) at the final stage::

   result restitch chain0 registers 2421 clock_changes 1940 to 263
   result restitch chain1 registers 2421 clock_changes 1902 to 280
   result final hold_buffer_area_pct 4.27

Setup was +1.5 ps after the tree, -85.7 ps on the global-route parasitics before repair and -19.2 ps after
it, and -30.0 ps at the final stage. Every path under -16 ps runs from the fill buffer's head register
through the lookup into ``take_fill``, whose hundred or so loads (the head register's selects and the
payload multiplexer) hang on two buffers 120 ps of wire apart::

   47   53.0   87.3   36.2 1104.0 v place1586/Y (BUFx6f_ASAP7_75t_L)
    3    3.3   22.8  122.6 1226.6 v place1582/Y (BUFx12f_ASAP7_75t_SL)
   ...
                             -30.0   slack (VIOLATED)

The worst endpoint, the fill head's valid bit, also carries a 79 ps hold cell for its path from
``fill_valid``. Fills are taken at most every other cycle, so the fill head now refills one edge after a
pop from registers alone (commit 7a7e435), and pop no longer reaches the head register.

A first trial of the ECO stage on this database repaired against wire-load estimates (-6.8 ps instead of
-30.0) after the test-net repair dropped the extracted parasitics, and its detailed route stopped on
``checkConnectivity break`` of nets it had not touched. The stage now repairs on the extraction only and
routes the changed design anew.

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_1
     - bank_route_2
   * - die (um)
     - 203.5 x 46.2
     - 190.9 x 55.9
   * - utilization, placed / final
     - 49.6% / 57.6%
     - 45.9% / 50.6%
   * - setup slack at SS, final (ps)
     - -143.6
     - -30.0 (TNS -422.7)
   * - hold slack at FF, final (ps)
     - +0.2
     - +1.8
   * - insertion mean and spread at SS, final (ps)
     - 236.0 and 87.3
     - 248.1 and 53.4
   * - hold cells, share of cell area
     - 3,111, 7.48%
     - 2,847, 4.27%
   * - cells, SLVT share
     - 26,734, 22.0%
     - 28,362, 14.8%
   * - router markers
     - 0
     - 0

The memory clock buffers were fed from leaf inputs at 230 to 237 ps against a median of 231 ps, and the
spread fell under the plan's 60 ps. The mean insertion of 248 ps is over the plan's 200 ps budget, which the
top's tree takes up. No sign-off ran on this database, since its RTL was replaced.
