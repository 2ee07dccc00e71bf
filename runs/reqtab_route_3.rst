reqtab_route_3
==============

The request table on its new outline, from floorplan to ``final.gds`` and its views. The banks grew taller
(53.73 um core) to bring the top near three times as wide as tall, and the request table spans the top's core
height, so its die became 55.7 x 163.6 um (was 61.56 x 144.18). The growth allowance went from 0.12 to
0.18, because reqtab_route_2 ended at 53.0% against the 52% limit after placing at 49.4%::

   result die_um 55.728 x 163.620 core_um 53.568 x 161.460
   result placed utilization_pct 48.3
   result final utilization_pct 50.9

The RTL is that of reqtab_route_2. The stages ran with the clock-tree script from before the chains were
restitched by clock net, so the chains are those stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - reqtab_route_2
     - reqtab_route_3
   * - die (um)
     - 61.56 x 144.18
     - 55.73 x 163.62
   * - utilization, placed / final
     - 49.4% / 53.0%
     - 48.3% / 50.9%
   * - setup slack at SS, tree / global route before repair / final (ps)
     - +2.9 final
     - -2.3 / -11.0 / +0.3
   * - hold slack at FF, final (ps)
     - +4.7
     - +3.3
   * - insertion mean and spread at SS, final (ps)
     - 205 and 54.6
     - 204.7 and 64.9
   * - hold cells, share of cell area
     - 4.5%
     - 1,164, 4.74%
   * - cells, SLVT share
     - 16.9% SLVT
     - 16,508, 16.6%
   * - router markers
     - 0
     - 0

The spread rose by 10 ps with the taller outline. It is within the 80 ps limit but over the plan's 60 ps
budget for a partition, and its cause has not been read yet.
