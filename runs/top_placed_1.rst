top_placed_1
============

The first top placed with the partitions' views as macros (``make top-place``), timed at SS in func with ideal
clocks. It failed by a quarter of the period at the partition boundary::

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_reqtab (rising edge-triggered flip-flop clocked by clk)
                       625.0  625.0 v input external delay
                             770.0   data arrival time
                      -664.3  545.7   macro clock tree delay
                            -266.1   slack (VIOLATED)

and hold failed by half a period where the same view was read at FF::

   -595.6 -595.6 ^ u_reqtab/rsp_ready (rcc_reqtab)
                            -541.5   slack (VIOLATED)

The views carried a clock-tree path of 664 ps (slow) and 560 ps (fast). A placed partition has no clock tree
yet, so that figure was the wire delay of one unbuffered net from the clock pin to all 2,185 registers, not an
insertion delay. The top added it to every capture inside the partition and took it off every launch, while
the partition's own run, with ideal clocks, had met its budgets.

The fix drops the clock-tree path from the views of a partition without a tree, so that the top times the
partitions with ideal clocks as they time themselves. Views written after the tree will keep it.

.. list-table::
   :header-rows: 1

   * - figure
     - top_placed_1
     - top_placed_2
   * - WNS / TNS (ps)
     - -266.1 / -26,962
     - 0 / 0 (slack +5.3)
   * - hold at FF, ideal clocks (ps)
     - -541.5
     - -2.1
   * - cells
     - 16,016
     - 15,990
