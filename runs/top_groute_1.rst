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

.. list-table::
   :header-rows: 1

   * - figure
     - top_cts_1
     - after the fix
   * - nets kept from repair
     - 383
     - see top_cts_2
   * - global-route overflow (two iterations)
     - 166,606
     - see top_groute_2
