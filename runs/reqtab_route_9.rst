reqtab_route_9
==============

The first request table at the specified outline, in the default build folder at commit 78304b0, from the
floorplan stage to GDS and views, then ``make signoff-reqtab``. The synthesized cell area of 1,894.1 um² is
grown by 7% (taps and placement repair, measured on reqtab_route_8) and added to 2,247.2 um² of macros,
over 52%, on the top's full core height less one row. The core is 52.70 x 156.06 um and the die 54.86 x
158.22 um (8,680.6 um², against the goal of 8,900). It placed at 51.94% and finished at 54.67% (reported
only).

Timing, DRC, LVS and the bench passed (setup +8.4 ps at SS, hold +7.2 ps at FF). IR drop failed on both
rails (``build/signoff/rcc_reqtab``)::

   fail drop/VDD: 0.99771 % (at most 0.5), 6.98 mV at clkbuf_memory_2 (23.976, 110.97)
   fail drop/VSS: 0.86086 % (at most 0.5), 6.03 mV at clkbuf_memory_3 (23.976, 144.72)

The average drop was 0.03%, so the miss is local. ``clkbuf_memory_0`` to ``3`` are the BUFx12 cells that
clock the west column of request-store macros, placed beside those macros' clock pins at the west end of
the 10 um channel between the columns. The memory grid's 1 um halo takes the M5 strap that the 5.4 um
pitch put at x = 23.11 um, so the nearest full-height strap was at 28.51 um, 4.4 um away along 18 nm M1 and
M2 rails::

   u_store.u_sram2/u_macro fakeregfile_128x64 14.072 79.104 22.432 112.704 MY
   clkbuf_memory_2 BUFx12_ASAP7_75t_L 23.544 110.7 24.408 110.97 R0
   M5 VDD 23.112 23.232 1.327-10.553
   M5 VDD 28.512 28.632 1.327-156.893

The grid stage now sets the M5 offset by query so that a VSS and VDD pair stands 0.1 um east of the west
column's halo (VSS at 23.53 um, VDD at 23.72 um), and stops if the pair is missing after pdngen. Its
first offset put VDD there and VSS in the halo, and the check stopped the stage::

   Error: pdn.tcl, 14 rcc_reqtab pdn: no full-height M5 pair within 0.6 um east of the store column's
   halo at 23.432 um; straps in the channel: {VDD 28.932} {VDD 23.532} {VSS 28.740}

The pair is VSS then VDD, 0.192 um apart, and the offset was corrected for it. The ``record`` check also
failed, since runs/signoff.csv holds the figures of the old outline.

.. list-table::
   :header-rows: 1

   * - figure
     - reqtab_route_8
     - reqtab_route_9
   * - die (um)
     - 55.73 x 163.62
     - 54.86 x 158.22
   * - utilization, placed and final
     - 49.45% and 52.04%
     - 51.94% and 54.67%
   * - setup at SS, sign-off (ps)
     - +15.8
     - +8.4
   * - hold at FF, sign-off (ps)
     - +6.3
     - +7.2
   * - IR drop, VDD and VSS
     - 0.43%
     - 1.00% and 0.86%
   * - clock skew, sign-off (ps)
     -
     - 35.0
