bank_route_8
============

The first bank at the specified outline, in the default build folder at commit 78304b0, from the floorplan
stage to GDS and views, then ``make signoff-bank``. The outline now follows the placed target: the
synthesized cell area of 3,720.2 um² grown by 1% (taps and placement repair, measured on bank_route_7)
plus 912.9 um² of macros, over 54%, on a core 189 rows (51.03 um) tall. The core is 169.56 x 51.03 um and
the die 171.72 x 53.19 um (9,133.8 um², against the goal of 9,300).

The utilization check, now held to 53 to 55% on both sides, failed on the old outline before the change
(``make utilization`` on the databases of top_route_3)::

   rcc_bank     10096.9    3703.2    44.3     912.9    46.16  53.0-55.0  build/rcc_bank/placed.odb
   MISS rcc_bank: utilization 46.16% is under 53.0%
   rcc_reqtab    8649.1    1933.0    96.7    2247.2    49.45  51.0-53.0  build/rcc_reqtab/placed.odb
   MISS rcc_reqtab: utilization 49.45% is under 51.0%

On the new outline the bank placed at 53.78% and finished at 58.41% (reported only).

Sign-off failed on setup by 1.3 ps at SS, on two endpoints of the miss queue (``build/signoff/rcc_bank``)::

   fail setup/func/SS: -0.001283 ns (at least 0), u_fill_buffer/head_data[100]$_DFFE_PN_/QN to
   u_miss_queue/entry_line[0][35]$_SDFFCE_PN0P_/D; 2 of 10022 endpoints miss, by 0.001961 ns in all

The ECO session had repaired setup to +10.0 ps on the extracted wires of the route, with a 10 ps margin::

   result eco_before slow setup_slack_ps -20.8
   result eco_repair slow setup_slack_ps 10.0
   result final slow setup_slack_ps -1.3

Every signal wire is routed again after the repair, and that cost 11.3 ps on this path, which runs from the
fill buffer through the lookup's tag compare to the miss queue over two fan-out buffers. The ECO stage now
repairs setup with a 20 ps margin. The ``record`` check failed as well, since the recorded figures of
runs/signoff.csv are those of the old outline, and a release run renews them.

.. list-table::
   :header-rows: 1

   * - figure
     - bank_route_7
     - bank_route_8
   * - die (um)
     - 190.08 x 55.89
     - 171.72 x 53.19
   * - utilization, placed and final
     - 46.16% and 50.00%
     - 53.78% and 58.41%
   * - setup at SS, sign-off (ps)
     - +4.8
     - -1.3
   * - hold at FF, sign-off (ps)
     - +3.3
     - +1.7
   * - IR drop, VDD and VSS
     - 0.36%
     - 0.36% and 0.27%
   * - hold cells, share of cell area
     - 2.39%
     - 2.45%
   * - clock skew, sign-off (ps)
     - 47.1
     - 37.9

Every other check passed (27 of 29, ``build/signoff/rcc_bank``).
