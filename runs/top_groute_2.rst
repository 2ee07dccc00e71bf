top_groute_2
============

The global route of top_cts_2 (``flow/rcc_top/groute.tcl``) converged after 22 extra iterations, with no
overflow and 21.8% of the tracks in use::

   M2              899365        256671           28.54%             0 /  0 /  0
   M4              875644        310189           35.42%             0 /  0 /  0
   M6              542774        193215           35.60%             0 /  0 /  0
   M7              539642         25365            4.70%             0 /  0 /  0
   Total          4847883       1056034           21.78%             0 /  0 /  0

Timing on the global-route parasitics then read far from the placement estimate::

   result groute_before slow setup_slack_ps -1742.6
   result groute_before slow hold_slack_ps -1255.1
   result groute_before fast hold_slack_ps -1102.5

Setup and hold failing together by more than a period point to the clock, not the data: with the
global-route parasitics the tree is no longer timed on the M5 wire that it was built for. The run was
stopped before repair, because repair against such a tree would only add cells, and no database was kept.
The cause has not been found yet. The next step is to read the clock arrivals at the partition pins and
taps on the global-route parasitics, to see which H-tree or tap net carries the delay.

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_2, placement estimate
     - top_groute_2, global route
   * - global-route overflow
     - 127,969 after two iterations
     - 0
   * - setup slack at SS (ps)
     - +1.6 (both corners), -9.3 (SS alone)
     - -1,742.6
   * - hold slack (ps)
     - -16.9 (FF alone)
     - -1,255.1 at SS, -1,102.5 at FF
