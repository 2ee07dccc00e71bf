top_route_1
===========

Detailed route, final stage and GDS of top_groute_6 (commit ed0e5bd), on the partition views of
bank_route_5 and reqtab_route_6, and the first whole sign-off of the top in both modes
(``build/signoff/rcc_top.s2``).

Route and final stage
---------------------

Detailed routing ended with one marker, a short on M6 between ``net6348`` and the obstruction of
``u_bank0`` at its east edge (260.12, 38.80 um). On the extracted wires the final stage read::

   result final slow setup_slack_ps -229.5
   result final slow tns_ps -2852.5
   result final fast hold_slack_ps -186.1
   result final slow insertion_mean_ps 558.9

Setup is 99 ps worse than at global route. The spill select paths stay the worst, and nets from the request
table to the banks now miss as well (-110.5 ps): a ``BUFx4`` drives ``frag_data[42]`` into two banks over
97 fF, with 430.8 ps of wire and a slew of 1.29 ns at ``u_bank3``. The detailed route runs these broadcast
nets longer than the global route had them.

Sign-off
--------

20 checks passed, among them DRC and LVS of the assembled GDS, bench, coverage, mutants (96.7%), IR drop on
the bump model and power. The verdict was FAIL on these checks:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause and action
   * - slack
     - setup -229.5 ps at SS, 75 of 10,802 endpoints; -10.3 ps at TT; hold +2.3 ps at FF
     - spill select and broadcast nets; the top's ECO stage repairs slew and setup on the routed wires
   * - electrical
     - 319 pins over the slew limit at SS (up to 2.18 ns), 30 over the capacitance limit, and 172 ports
       that reach a partition pin with no buffer
     - the same nets; the ports are the request table's inputs, whose partition sits against the west edge
   * - clocks
     - clock slew 61.4 ps at TT against 60, on 7 registers of ``u_merger.g_bank[2]``
     - their leaf buffer sits 40 um away in the middle channel; the ECO stage moves such drivers
   * - routing
     - the one short
     - routed again by the ECO stage
   * - gatesim
     - 0 of 24 runs: assertions armed before reset at random register states
     - fixed in commit 30bd6e2 (24 of 24 in ``build/signoff/top_gatesim``)
   * - equiv, rtl, structure
     - scan ports and constant or unread port bits not declared
     - declared in commit 022d8e7
   * - levels
     - the partitions' sign-off runs predate the RTL change of the checks
     - the partitions are signed off again

Figures of the run: IR drop 1.74% on VDD and 2.31% on VSS at the spill memories (limit 2.5%), power 186.7 mW
on the workload at TT, 21,365 placed cells, 116,235 cells over all levels, wire 658 mm.

ECO stage
---------

``flow/rcc_top/eco.tcl`` then ran on ``route.odb``: it moved 21 clock leaf drivers to the middle of their
loads, and ``repair_design`` and ``repair_timing`` on the extracted wires changed 359 cells and took setup
from -229.5 to -141.7 ps on their own estimate. The detailed router cannot keep its own wires in a new
session, so every signal wire was routed again along the stored guides, which left the same one short on
M6 at the east edge of ``u_bank0`` (``net6348``, ``fill_data[72]`` from the north strip to all four
banks). The final stage on that route read -582.3 ps at SS and -213.2 ps at FF: the rerouted broadcast nets
from the request table to the banks came out longer again (a ``BUFx2`` left driving 104 fF, 619.5 ps to
the next buffer). The ECO result is not used, the final stage starts from ``route.odb``
(``TOP_ROUTED = route``), and the top's sign-off is that of this route.

The short lies against the bank's LEF abstract, whose M6 supply pins reach its edge. DRC of the merged GDS,
which has the bank's own layout there, passed.
