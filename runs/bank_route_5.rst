bank_route_5
============

The bank of bank_route_4 with the minimum input delay of its open and fragment inputs at +20 ps, from the
tree stage on (``constraints/rcc_bank.sdc``, commit 7f75979 without its change to the memory straps).

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_4
     - bank_route_5
   * - setup at SS, global route (ps)
     - -5.5
     - +2.9
   * - setup at SS, final (ps)
     - -16.7 (TNS -190.4)
     - -4.8 (TNS -65.0)
   * - hold at FF, final (ps)
     - +2.3
     - +1.2
   * - hold cells, share of cell area
     - 4.27%
     - 3.37%
   * - cells, final
     - 28,251
     - 27,559

Its sign-off (``build/signoff/rcc_bank.s3``, both modes) read setup -2.8 ps at SS in func on 15 of 10,022
endpoints (``open_data[58]`` into ``u_open_buffer/g_entry[3]``, now behind one HB4 delay cell driving
four loads), hold +1.1 ps, DRC, LVS, routing and the bench clean. The ``sdc`` check failed until the
configuration named the ports with their own budgets (a later run of that check alone passed, 20 of 20).

IR drop was unchanged, 0.87% on VDD and 0.59% on VSS against 0.5%, at the tag memories of the south row::

   fail drop/VDD: 0.86529 % (at most 0.5), 6.06 mV at u_lookup/g_tag[0].u_tag/u_macro (8.395, 4.224)

The tag memory is 6 um tall, so the M5 straps of its macro grid (1.49 to 6.96 um) meet only the core's M6
strap at y = 1.98 um, and all four tags show the same 6 mV. Keeping the clock buffers clear of the halos
did not touch this. bank_route_6 doubles the macro straps (pitch 1.2 um) and widens them to 0.216 um.
