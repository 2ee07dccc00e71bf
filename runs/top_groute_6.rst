top_groute_6
============

The top on the tree database of top_groute_3, with the global-route stage of commit ed0e5bd: the nets
between partitions free for repair, and the plain route throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - top_groute_4
     - top_groute_6
   * - setup at SS before repair (ps)
     - -1,644.5
     - -1,644.5
   * - buffers from ``repair_design``
     - 1,137 on 389 nets
     - 1,243 on 491 nets
   * - setup at SS after repair (ps)
     - -218.6 (TNS -1,322.6)
     - -130.3 (TNS -747.1)
   * - hold cells between partitions
     - 0
     - 0
   * - cells
     - 21,264
     - 21,365

Every setup miss but one now starts at ``u_spill_buffer.g_bank[0].u_stage.count[0]`` and ends at
``write_low_data``: the spill staging of bank 0 sits in the south strip near x = 191 um, and its select
runs to the round-robin grant and back before the selected word reaches the write register near the
macros at x = 475 um. The nets between partitions were buffered and the worst of them reads -12.0 ps
(``u_reqtab`` to a bank). The hold misses at FF are the request table's port inputs on the views of
reqtab_route_5 (-25.0 ps at ``rsp_data[42]``), which reqtab_route_6 holds inside, and the paths between
``clk`` and ``clk_reg``, which the crossing session judges at the fast corner alone.

The first pass goes on to detailed routing with the spill select as a known miss. Its fix is to keep the
four staging buffers next to the grant and the write register in the east strip, where the select stays
local and only the bank's registered spill data cross the die, which needs the top placed again.
