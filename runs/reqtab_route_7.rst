reqtab_route_7
==============

The ECO stage of commit 2101f68 on the routed request table of reqtab_route_6, then the final stage, GDS
and views.

::

   result eco_before slow setup_slack_ps 19.9
   result eco_before fast hold_slack_ps -1.0
   result eco changed_cells 2
   result eco drc 0
   result final slow setup_slack_ps 15.8
   result final fast hold_slack_ps 4.6

One delay cell went in front of ``u_response/rsp_ready`` for the hold miss from ``rst_n``. Every signal
wire was routed again along the stored global route, which cost 4.1 ps of setup and left no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - reqtab_route_6 (final from route)
     - reqtab_route_7 (final from eco)
   * - setup at SS (ps)
     - +19.9
     - +15.8
   * - hold at FF (ps)
     - -1.0
     - +4.6
   * - hold cells, share of cell area
     - 3.60%
     - 3.61%
   * - spread at SS (ps)
     - 44.9
     - 45.3
   * - cells
     - 16,693
     - 16,694
