reqtab_route_6
==============

The request table rebuilt with the input budgets of its ports that come straight from the top's ports
(``req_*``, ``rsp_*``), on the flow of commit 0d7c978 (memory clock buffers clear of the macro halos).

Cause
-----

A session at the fast corner alone on the top's global route of top_groute_4 found those ports short of
hold at the request table's pins by up to 31.6 ps (``rsp_data``), 25.1 (``req_data``), 23.1
(``rsp_valid``) and 5.8 ps (``req_valid``). The ports sit on the request table's west edge, so the top has
no room for delay cells there, and the partition has to hold them itself.

Trials
------

A first trial set only the minimum input delay of these ports to -45 ps. Its global route read -45.3 ps
of hold at FF: the delay cells were refused on every such input, because the partition's own setup budget
(input delay 1,000 ps, 20% of the period) left them less than 60 ps of setup slack::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   result groute fast hold_slack_ps -45.3

The run was stopped at the detailed route. The second trial also gave these ports the top's own setup
budget, 700 ps (625 ps for ``req_*``, 500 for ``rsp_*``, and a short wire), in func.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - reqtab_route_5
     - reqtab_route_6
   * - setup at SS, final (ps)
     - +2.1
     - +19.9
   * - hold at FF, final (ps)
     - -0.8
     - -1.0
   * - hold cells, share of cell area
     - 2.99%
     - 3.60%
   * - spread at SS, final (ps)
     - 75.5
     - 44.9
   * - cells, final
     - 16,538
     - 16,693

The one hold miss is now ``rst_n`` into ``u_response/rsp_ready`` (-1.0 ps at FF, the final stage started
from ``route.odb``), a single endpoint for the ECO stage. Detailed routing left no marker.
