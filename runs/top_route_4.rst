top_route_4
===========

The first top at the specified outline, in the default build folder at commit 78304b0, from the floorplan
stage to GDS and views, on the partitions of bank_route_8 and reqtab_route_9. It was run to find the
top's own misses while the partitions were rebuilt, and was judged by ``signoff run --only
electrical,slack`` (``build/signoff/top1_check``) and ``make clock-table`` on the views.

The die is 480.82 x 160.65 um (77,243 um², against the goal of 78,300), 2.99 times as wide as tall. The
global route met setup (+29.9 ps at SS) after repair ran a second time on the routes of its own
repeaters' nets, and the route had no DRC marker. Sign-off read setup +18.1 ps at SS and hold +6.5 ps at
FF in func and shift.

Two misses came out.

Clock tree
----------

The flat clock table failed on the latest core register and on the skew across levels::

   top        rcc_top     clk            4516      4    485.1    598.4    548.9      113.3
   u_reqtab   rcc_reqtab  clk            2185     16    471.8    526.0    491.2       54.2
   MISS SS: 35 clk pins arrive later than 595 ps, the latest
   u_merger.g_bank[0].u_buffer.u_queue.g_entry[1].word[29]$_DFF_P_/CLK at 598.4 ps
   MISS SS: clk skew across levels is 126.6 ps, limit 100 ps

The latest registers are the completion queues of the merger, behind their clock gates in the east
fences. The tree stage calibrates each tap on the tree before its cells are legalized. Legalization in the
crowded fences then put the gated registers 20 ps later in the tree's own estimate::

   result cts_unplaced slow gated_registers pins 3959 mean_ps 510.1 min_ps 467.0 max_ps 538.3
   result cts_tree slow gated_registers pins 3959 mean_ps 530.8 min_ps 471.3 max_ps 566.2

and the routed clock wires there added another 32 ps to the latest of them, against about 15 ps
elsewhere. The skew across levels is set by these registers at one end and by the request table's and
banks' earliest registers (471.8 to 477.1 ps) at the other. The tree stage now calibrates the taps and
partition pins a second time on the legalized tree, and aims the gate taps 20 ps under the register
target. On this run's placement, in a scratch run of the tree stage alone, the gated registers came to
451.7 to 516.9 ps (mean 484.6 ps) and the other top registers to 483.0 to 509.3 ps, against 471.3 to
566.2 and 485.8 to 526.2 ps.

Slew
----

The ECO stage now splits every routed net over 90% of the slew limit. Sixteen nets were split (37 pins),
most of them about 90 um long in the east fences. One buffer halfway along a 349 um net (``net8977``) left
its first half on the original driver, and sign-off read 0.4424 ns at the new buffer's input::

   fail slew/func/SS: 1 pins over; worst eco_slew_012375/A 0.4424 ns (at most 0.32)

A net is now cut into segments of 120 um at most, the buffers inserted from the far end. On this run's
route the stage put two buffers on ``net8977`` (three segments) and one on each other net. The slew left
by the global route's repeaters across the partitions in top_route_3 (0.3196 ns on ``test_mode``'s tree)
did not recur, since repair runs again on the routes of the repeaters' own nets.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_3
     - top_route_4
   * - die (um)
     - 518.40 x 166.05
     - 480.82 x 160.65
   * - setup at SS, sign-off (ps)
     - +21.5
     - +18.1
   * - hold at FF, sign-off (ps)
     - +7.0
     - +6.5
   * - worst slew (ns, limit 0.32)
     - 0.3196
     - 0.4424
   * - latest core register, flat SS (ps)
     - 557.8
     - 598.4
   * - skew across levels, flat SS (ps)
     - 93.8
     - 126.6
   * - hold cells, share of cell area
     - 1.56%
     - 0.83%

Only the electrical and slack checks of sign-off and the clock table were run on this top. It was not
taken further, because its partitions failed their own sign-off.
