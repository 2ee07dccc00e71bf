top_groute_1
============

The first global route of the top with its tree (``flow/rcc_top/groute.tcl`` on top_cts_1) did not converge.
The router ran twelve of its fifty extra iterations in five minutes without clearing the overflow, and the
run was stopped. A global route of the same database with two iterations gave::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              899365        222626           24.75%             6 /  2 / 19447
   M3             1144277        226581           19.80%             1 /  9 / 91207
   M7              539642          2019            0.37%             0 /  5 / 939
   Total          4847883        892309           18.41%            21 / 21 / 166606

Only 18% of the tracks were in use, and 19,964 of the 20,000 reported places had no capacity at all, over
the partitions, where M7 is the only layer left and runs vertically. The nets there were ``req_data``,
``rsp_data``, ``req_valid`` and ``rsp_valid`` (162 nets) and 549 nets of new hold cells. Hold repair at the
tree stage had put delay cells between those ports and the request table's pins, which could only stand
east of the request table, the same detour that top_placed_2 found with port buffers.

A port wired to a partition pin is the partition's to buffer and to hold, since its input budget counts
from its own mean clock arrival. The tree stage now adds every net between a port and a partition pin,
through repeaters, to the nets between partitions that repair leaves alone.

The tree stage run again with the fix (top_cts_2) kept 583 nets from repair instead of 383, added no cell
on any of them, and left the hold at those pins to the partitions' budgets (worst -17.1 ps at SS and
-29.9 ps at FF with both corners loaded, on ``rsp_valid`` into the request table). Its hold cells fell from
3,818 to 3,655.

A global route of top_cts_2 with two iterations still overflowed, now over the banks on the vertical
layers (M3 85,184, M5 40,680), and so did the placed top of top_placed_3 with the same two iterations
(127,406). The placed top had needed 20 extra iterations to reach zero, so the overflow left after two
is the router's starting point rather than a fault of the tree. The full global route of top_cts_2 was
started again with its fifty iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_1
     - top_cts_2
   * - nets kept from repair
     - 383
     - 583
   * - hold cells (share of cell area)
     - 3,818 (11.5%)
     - 3,655 (11.1%)
   * - global-route overflow after two iterations
     - 166,606
     - 127,969
   * - overflow on gcells without capacity, nets of port pins
     - 162
     - 0
