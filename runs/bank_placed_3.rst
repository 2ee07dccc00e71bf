bank_placed_3
=============

The bank of commit f0bc8dd (replays in arrival order, two-slot lookup reuse, registered merger outputs at the
top), built from a clean checkout by ``.ci/run`` through ``make bank-place``. It is the bank that the routed
run bank_route_1 predates.

Synthesis gave 22,489 cells (21,691 before the two RTL changes, with MISS_DEPTH at 23 in both), placement
22,581 cells at 49.6% utilization and 19.4% SLVT. Timing at SS in func with ideal clocks::

   result placed wns_ps -3.2
   result placed tns_ps -14.6
   result placed hold_slack_ps -15.9

That is within the 5% of the period (-62 ps) that placement is held to, but bank_route_1 shows how such a
path grows once the tree is in (-28 ps placed to -144 ps routed), so the read-pointer path and the
input-buffer gate enables are cut in the RTL before the next routed run. Global routing overflow was not
read in this run.
