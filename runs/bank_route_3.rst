bank_route_3
============

The bank of commit 7a7e435 (fill head refilled one edge after a pop), from synthesis to ``final.gds`` and
its views, with the ECO stage tried on the routed database. It is the bank that the top and the sign-off
run of this build use.

Placement met setup at SS (23,882 cells, 45.9%). After the tree setup read -3.3 ps and hold +2.1 ps at FF,
with 3.84% hold cells; the restitched chains changed clock net 262 and 281 times. Global routing left no
overflow and read -49.3 ps before repair and -5.7 ps after it. The fill paths of bank_route_2 are gone: the
worst paths now run from the open head through the miss queue into the payload register, and from the
fragment and open data inputs into the buffer entries.

ECO stage
---------

The stage read -9.7 ps setup and -2.3 ps hold at FF on the extraction of the routed database::

   result eco_before slow setup_slack_ps -9.7
   result eco_before fast hold_slack_ps -2.3

Its first two trials crashed in ``repair_timing``, in buffer removal (``getPinGridPositions``) and in
resizing (``addDirtyNet``), because the session had no global route. With the router held in incremental
mode and buffer removal left out, it changed 121 cells and routed the design anew without markers, but the
new route read -67.1 ps (TNS -4,171 ps) at the final stage, on wires from the open head across the miss
queue (a 158 ps net) that the first route had kept short. A later trial also left resized cells overlapping
their locked neighbours, which the final stage's placement check stopped on; resized cells are now freed
before legalisation. The ECO result is not used.

Final from the routed database
------------------------------

``final`` then started from ``route.odb`` (``ROUTED_rcc_bank=route``) and read the constraints again on the
extracted wires::

   result final slow setup_slack_ps -19.3
   result final slow tns_ps -159.5
   result final fast hold_slack_ps 2.8

The worst paths are inputs into the buffer entries whose registers are clocked 35 ps ahead of the mean
arrival that the budget counts from, behind two delay cells (137 ps) added for hold at the tree and global
route stages::

      1000.0 1269.4 v input external delay
      ...
      58.8 1366.9 v hold_endpoint_7286281/Y (HB1xp67_ASAP7_75t_L)
      77.8 1444.7 v hold7714/Y (HB4xp67_ASAP7_75t_L)
                             -19.3   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_2
     - bank_route_3 (final from route)
   * - setup slack at SS, final (ps)
     - -30.0 (TNS -422.7)
     - -19.3 (TNS -159.5)
   * - hold slack at FF, final (ps)
     - +1.8
     - +2.8
   * - spread at SS / FF, final (ps)
     - 53.4 / 33.3
     - 57.3 / 36.5
   * - hold cells, share of cell area
     - 4.27%
     - 4.40%
   * - utilization, final
     - 50.6%
     - 50.6%
   * - cells, SLVT share
     - 28,362, 14.8%
     - 28,329, 16.0%
   * - router markers
     - 0
     - 0

The stages of this run used the clock-tree script from before the memory clock buffers were moved clear of
the macro halos (commit 0d7c978), so its stamps differ from the committed scripts and ``make`` rebuilds
the bank from the tree stage.
