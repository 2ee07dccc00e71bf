bank_route_4
============

The bank rebuilt from its floorplan on the flow of commit 0d7c978, in which the memory clock buffers stay
clear of the macro halos and the memory row's straps reach the rails, with the final stage started from
``route.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_3
     - bank_route_4
   * - setup at SS, global route (ps)
     - -5.7
     - -5.5
   * - setup at SS, final (ps)
     - -19.3 (TNS -159.5)
     - -16.7 (TNS -190.4)
   * - hold at FF, final (ps)
     - +2.8
     - +2.3
   * - hold cells, share of cell area
     - 4.40%
     - 4.27%
   * - spread at SS, final (ps)
     - 57.3
     - 53.0

The misses are again the open and fragment inputs into the buffer entries, behind two delay cells of
125 ps at SS added for their hold::

     1000.0 1267.7 v input external delay
       46.5 1363.2 v hold_endpoint_6866216/Y (HB1xp67_ASAP7_75t_L)
       78.1 1441.3 v hold7542/Y (HB4xp67_ASAP7_75t_L)
                             -16.7   slack (VIOLATED)

Those inputs come from the request table, whose outputs hold 70 ps past its mean clock arrival, and the
two levels' mean arrivals lie within 50 ps. The top's tree stage read the hold between partitions at
+148.3 ps at FF. The bank's minimum input delay of 0 on them therefore asks for 20 ps more hold than the
plan's own budget gives, and bank_route_5 takes 20 ps.
