top_groute_3
============

The top of commit 9cbc882 on the partitions of bank_route_2 and reqtab_route_3 (the LEF of both is the
one of the current build), placed as top_placed_5 (17,953 cells, setup met at SS with ideal clocks), with
the tree of ``flow/rcc_top/cts.tcl`` and global routing.

Tree
----

Each partition pin was brought to 520 ps less the partition's own mean insertion: 271.9 ps for the banks
(248.1 ps inside) and 318.1 ps for the request table (201.9 ps inside). The four bank pins ended within
1.5 ps of their target. Setup after the tree read +4.3 ps at SS with both corners loaded, hold cells were
1.52% of the cell area after the restitched chains (10.3% before in the earlier top), and the crossing
session at FF alone left hold between ``clk`` and ``clk_reg`` at +33.9 and +41.9 ps::

   cts: u_bank0/clk driven by BUFx6f_ASAP7_75t_L, 1.4 ps off
   cts: u_reqtab/clk driven by BUFx16f_ASAP7_75t_L, 1.5 ps off
   result crossing hold_buffer_area_pct 1.52

Global route
------------

At a layer adjustment of 0.25 the route ended after 50 extra iterations with 314 overflows, all in the
channel between the bank rows, where it meets the column gap and near the east ends of the banks, one or
two tracks over a capacity of about 24. At 0.15 it converged without overflow (21.6% of the tracks).

Timing on the global-route parasitics then read -2,096.8 ps at SS and -1,525.2 ps at FF, the read of
top_groute_2. A probe of the worst path shows the clock arriving as built and a data net of the spill
staging, which the placer spread along the south strip, routed round the partitions to the east strip::

   1  113.0  329.4  130.4 1638.6 v _18139_/Y (OA21x2_ASAP7_75t_L)
   1    0.9   76.8 1072.8 2711.5 v _18158_/Y (AO21x1_ASAP7_75t_L)
                              -1644.5   slack (VIOLATED)

The partitions block M1 to M6, so a net between two strips has no straight way across them, and the
placement estimate, which does not see the detour, left such nets unbuffered. The cause of top_groute_2
was therefore long data nets, not the tree, and the stage's own repair on the global-route parasitics
(``repair_design`` and ``repair_timing``) is what these nets need. The stage was run to its end after this
probe.
