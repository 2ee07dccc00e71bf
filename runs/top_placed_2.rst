top_placed_2
============

The top with corrected partition views met setup at placement (slack +5.3 ps), but a global route of the
placed top (``make top-congestion``) overflowed::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        811646   293796      36.20%      25 /  0 / 21224
   M3       1037496   239580      23.09%       0 / 34 / 20176
   Total    4395037  1033213      23.51%      60 / 47 / 43686

Binned by location, all of the overflow lay over the request table (x below 62 um), where the partition's
view blocks M1 to M6. The top had put a port buffer on every request and response input. The request table
covers the west edge at full height, so those buffers could only be placed east of it, and each net ran from
the pin across the partition to its buffer and back to the partition's pin beside the port.

A port that is wired straight to partition pins now gets no buffer at the top, because the partition buffers
that pin inside. This covers 172 ports (requests, responses and the partitions' scan pins).

.. list-table::
   :header-rows: 1

   * - figure
     - top_placed_2
     - top_placed_3
   * - global-route overflow
     - 43,686
     - 0
   * - WNS / TNS (ps)
     - 0 / 0 (slack +5.3)
     - 0 / 0 (slack +3.3)
   * - hold at FF, ideal clocks (ps)
     - -2.1
     - -2.1

The worst path of top_placed_3 is an output mux after a register, 11 cells from ``u_merger.select`` to
``cpl_data``, against the 560 ps completion budget::

   Startpoint: u_merger.select[1]$_SDFFE_PN1P_
   Endpoint: cpl_data[32] (output port clocked by clk)
                               3.3   slack (MET)
