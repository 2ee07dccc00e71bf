top_groute_7
============

A trial of the fix for the spill buffer's select path (top_groute_6), built from synthesis in a build
folder of its own on the partition views of bank_route_5 and reqtab_route_6. The top's floorplan put the
four spill staging buffers (``u_spill_buffer.g_bank*``, 1,596 cells, 580 um2) in an inclusive region of the
east strip beside the grant, the write register and the buffer memories. Its change to
``flow/rcc_top/floorplan.tcl`` is not in the flow.

A first region over the whole east strip stopped the detailed placement (DPL-0036), because the other
east-strip logic could no longer be legalised there. The region was then cut to 25 x 70 um at mid-height,
clear of the strip's ends and the memories' pin side.

.. list-table::
   :header-rows: 1

   * - figure
     - top_groute_6 tree stage
     - top_groute_7 tree stage
   * - setup at SS after the tree (ps)
     - +4.3
     - -82.6
   * - worst paths after the tree
     - met
     - ``cpl_ready`` into the merger, which the region pushed out of the strip's middle
   * - spill select paths after the tree
     - met on the estimate, -130.3 ps at global route
     - not among the worst
   * - global route
     - no overflow
     - 253 overflows after 50 extra iterations

The global route failed (GRT-0116): 169 of the overflows are on M4, and they lie where the channel between
the bank rows meets the east strip (x = 440 to 470 um, y = 60 to 90 um), one to eight tracks over a
capacity of about 26. The 400 bits of spill data from the four banks now share that mouth with the
merger's completion traffic. The next trial splits the staging in two regions at the north and south ends
of the east strip, so that banks 2 and 3 reach theirs along the north strip and banks 0 and 1 along the
south strip, and leaves the channel mouth to the merger.
