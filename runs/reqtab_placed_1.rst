reqtab_placed_1
===============

The first request table from the full RTL (``make reqtab-place``), timed as the bank is: SS, func, ideal clocks,
scan flops, clock gates, OCV derates and uncertainty.

Synthesis gave 14,312 cells and 1,894 um2 of cell area, against 18,000 cells in the plan, and the flow sized the
core to 59.2 x 142.3 um at the top's full core height. The eight request-store memories stand in two columns
that face a shared 10 um channel in the middle, held free of logic for the hold buffers.

Only one endpoint failed after global placement, and a single threshold-voltage swap closed it::

   Iter | Resized |    WNS | Viol | Worst
      0 |       0 | -0.430 |    1 | u_response/rsp_ready$_SDFF_PN0_/D
  final |       1 | 13.753 |    0 | u_response/rsp_ready$_SDFF_PN0_/D

The worst paths are the reset pin into the ready registers (3 cells, +14.9 ps) and ``req_valid`` through logic
into ``u_request.event_request`` (3 cells, +73.8 ps). The latter is an input that reaches logic before its
register. Global routing shows no overflow (29% of the tracks, M3 at 52%).

.. list-table::
   :header-rows: 1

   * - figure
     - placed
   * - cells
     - 14,561
   * - WNS / TNS (ps)
     - 0 / 0 (slack +14.9)
   * - hold at FF, ideal clocks (ps)
     - -16.7
   * - SLVT share
     - 18.5% (25.6% after synthesis)
   * - utilization
     - 49.5% (target 52% after the tree and hold buffers)

Not checked here: the clock tree, hold repair, routing and parasitics. Memory paths are estimates.
