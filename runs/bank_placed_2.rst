bank_placed_2
=============

The bank after the RTL moved to a miss queue of 23 entries and replays in arrival order, built by the same
scripts as bank_placed_1 (``make bank-place``). Synthesis gave 21,685 cells and 3,455 um2, 21% more area than
before, so the flow widened the core to 201.3 x 44.0 um. The top grows with it to 546.7 x 146.6 um.

Global placement left 668 endpoints failing (WNS -98.1 ps). Repair resized 312 cells and added 33 buffers,
and reported 0.3 ps of slack by its own estimate, but the final timing left two endpoints 3 ps short, both on one path from the open buffer's read pointer
through the miss queue and the lookup back into the miss queue's line registers, 36 cells deep::

   Startpoint: u_open_buffer/read_pointer[0]$_SDFFE_PN0P_
   Endpoint: u_miss_queue/entry_line[2][35]$_SDFFCE_PN0P_
   ...
                            1189.0   data arrival time
                              -3.0   slack (VIOLATED)

The arrival splits into about 180 ps in the open buffer (head select), 200 ps in the miss queue, 330 ps in
the lookup and 380 ps back in the miss queue, so no placement change can buy the margin that the clock tree
will take. The path goes to the RTL owners, with the input ``frag_valid`` that still reaches
``u_frag_buffer.count`` through 7 cells before a register (+3.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - bank_placed_1
     - bank_placed_2
   * - cells (placed)
     - 18,378
     - 21,758
   * - core (um)
     - 173.0 x 44.0
     - 201.3 x 44.0
   * - WNS / TNS (ps)
     - 0 / 0 (slack +3.0)
     - -3.0 / -4.3
   * - hold at FF, ideal clocks (ps)
     - -16.2
     - -16.2
   * - SLVT share (synthesis, placed)
     - 25.9%, 19.6%
     - 24.2%, 19.2%
   * - utilization
     - 49.9%
     - 49.6%
   * - global-route overflow
     - 0
     - 0 (29% of tracks)

Not checked here: the clock tree, hold repair, routing and parasitics. Memory paths are estimates.
