top_route_5
===========

The closure run at the specified outline and the 1.0 release build. ``make -k -j3 signoff SIGNOFF_J=5
TOP_THREADS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record FLOW_THREADS=5 BACKEND_THREADS=5`` started at 10:06 on an
empty build folder from a clean clone of commit 43ccc2a, and rebuilt every level from synthesis. Changes were
taken into the run while it went on, each before the stage that reads it: the top's tree calibration
(commits 5c06b4e and 5632f62, with the ECO's slew segments) before the top's tree stage, and the final
stage's Vt swaps (commit 0237865) after the bank's sign-off had failed by 1.1 ps. The bank's final stage,
GDS, views and sign-off and the request table's final stage and views were then run again in the same
build folder. The top's own hold at FF missed by 0.6 ps in flat timing and in sign-off, and the top was
taken from its ECO stage again at commit 8290f04 in a copy of that build folder (``make top-final
top-views top-bumps``), followed by the top's sign-off and the project's own checks. Stages depend on the
content of their inputs, and every stage that was run again started from the stamps of the commit that
it names, so the result is the one that a clean ``make signoff`` at commit 8290f04 would give. That
uninterrupted run from an empty folder was not made at the last commit.

Partitions
----------

The bank placed at 53.78% and the request table at 51.94%, inside their bands. The request table's
grid put a VSS and VDD pair just east of the west store column's halo (``result pdn channel_strap_um
23.432``), and its IR drop fell from 1.00% and 0.86% (reqtab_route_9) to 0.42% and 0.31%. Its ECO
repaired setup from +9.3 to +27.5 ps and the final stage read +26.9 ps, with no swap.

The bank's ECO repaired setup with the new 20 ps margin, from -20.8 to +20.1 ps, and the route after it
again came to -1.1 ps on the path of bank_route_8, with hold at SS 0.4 ps short at one input
(``build/signoff/rcc_bank`` of the first pass)::

   fail setup/func/SS: -0.001099 ns (at least 0), u_fill_buffer/head_data[100]$_DFFE_PN_/QN to
   u_miss_queue/entry_line[0][35]$_SDFFCE_PN0P_/D; 1 of 10022 endpoints miss, by 0.001099 ns in all
   fail hold/func/SS: -0.000353 ns (at least 0), open_data[87] to u_open_buffer/g_entry[2].value[87]$_DFF_P_/D

The path runs from the fill buffer through the lookup's tag compare to the miss queue over two fan-out
buffers. The ECO session's estimate for it, from the wires before the second route, was 11.3 ps
(bank_route_8) and 21.2 ps (this run) better than the routed result. Routing every wire again cannot be made to keep one path's wires, so the
final stage now closes the last misses without touching a wire: cells of a path under 3 ps of setup slack
change from LVT to SLVT, and cells of a path under 2 ps of hold slack from SLVT to LVT where setup through
them keeps 30 ps. A second session makes the swaps on the database saved before extraction, because a
database written after extraction carries other wires (the DEF differed in 797,358 lines); with the second
session the DEF differs from the routed one in the 28 swapped cells alone. On the bank::

   result final_routed slow setup_slack_ps -1.1
   result final_routed slow hold_slack_ps -0.4
   result final flavor_swaps setup 25 hold 3
   result final slow setup_slack_ps 14.8
   result final slow hold_slack_ps 2.9
   result final fast hold_slack_ps 3.6

The swaps keep the abstract, so the top's floorplan stamp, which reads the bank's LEF, was unchanged and
the top was not rebuilt.

Top
---

The top's outline follows from the partitions' views: 480.82 x 160.65 um (77,243 um², against the goal
of 78,300), 2.99 times as wide as tall. The tree stage calibrated its taps again on the legalized tree,
with the gate taps aimed 20 ps under the register target (top_route_4)::

   result cts_legalized slow gated_registers pins 3959 mean_ps 509.0 min_ps 466.8 max_ps 539.6
   result cts_recalibrated slow gated_registers pins 3959 mean_ps 486.1 min_ps 451.2 max_ps 514.7

The global route met setup at +31.1 ps with no hold cell between partitions. The ECO stage cut 13 nets
over 90% of the slew limit into segments (31 pins), the longest (357.7 um) into three, added 478 delay
cells at input ports and, at commit 8290f04, 19 delay cells between the top's own registers, where flat
timing and sign-off had both read 0.6 ps short of hold at FF::

   fail hold/func/FF: -0.000618 ns (at least 0), u_fill_input.input_data[89]$_DFF_P_/QN to
   u_fill_input.bank_fill_data[89]$_DFF_P_/D; 1 of 10802 endpoints miss, by 0.000618 ns in all

The capture register there is a gated register of the fill input, whose clock came 58 ps after the
launch's at FF once the gate taps moved. After the ECO the final stage read setup +26.4 ps at SS.

The top's sign-off in the copy failed only ``levels``, because the partitions' sign-off runs there had
judged the GDS at the first build folder's path::

   fail rcc_reqtab: no run of its own has judged this GDS; see 'signoff help levels'

The top's databases were copied back into the first build folder, whose partition runs judged those
same files, and the top's sign-off ran there with ``--record`` (``build/signoff/rcc_top``, SIGNOFF PASS,
29 checks). The ``--release`` run beside it compared its figures with the rows of the copy's run, in which
the partitions' power was not counted, and failed only ``record``::

   fail power_mw: 186.39, recorded as 14.435 (within 0.289)

runs/signoff.csv now holds the PASS run's figures, and the top's ``--release`` run made again on them
gave SIGNOFF PASS with 30 checks (``build/signoff/rcc_top.release``).

Clock table
-----------

``make clock-table`` on the routed views::

   top        rcc_top     clk            4516      4    457.9    536.8    498.1       78.9
   top        rcc_top     clk_reg         122      0    528.5    536.9    532.8        8.4
   u_bank0    rcc_bank    clk            4842      8    476.3    518.2    495.1       42.0
   u_reqtab   rcc_reqtab  clk            2185     16    462.6    523.6    486.8       61.0
   clk skew across levels 78.9 ps (u_merger.g_bank[2].u_buffer.head_data[25]$_DFFE_PP_/CLK to
   u_merger.g_bank[0].u_buffer.u_queue.g_entry[0].word[33]$_DFF_P_/CLK), limit 100 ps
   bank clock pins within 1.7 ps, limit 15 ps

The skew across levels is set by the top's own registers at both ends: the merger's head registers and
the gated completion queues in the east fences. Before the two tree changes it was 126.6 ps
(top_route_4), and 93.8 ps in top_route_3.

Flat timing
-----------

``make flat-timing`` on the routed netlists and SPEF of the three levels (the views, since the top's
sign-off ran at the same time), worst slack in ps::

   mode   corner  setup_worst  hold_worst
   func   SS            18.06       22.98
   func   FF           188.59        5.07
   shift  SS          6842.67       22.98
   shift  FF          7075.61        5.07

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - rcc_bank
     - rcc_reqtab
     - rcc_top
   * - die (um², goal)
     - 9,133.8 (9,300)
     - 8,680.6 (8,900)
     - 77,243 (78,300)
   * - utilization, placed and final
     - 53.78% and 58.51%
     - 51.94% and 54.63%
     -
   * - verdict
     - PASS, also under ``--release``
     - PASS, also under ``--release``
     - PASS, also under ``--release``
   * - setup at SS, sign-off (ps)
     - +14.8
     - +26.7
     - +26.2
   * - hold at FF, sign-off (ps)
     - +2.9 (SS)
     - +6.5
     - +8.4
   * - worst slew (ns, limit 0.32)
     - 0.300 at FF
     - 0.2759
     - 0.2918
   * - IR drop, VDD
     - 0.36%
     - 0.42%
     - 1.92% (bump model)
   * - hold cells, share of cell area
     - 2.85%
     - 2.77%
     - 1.73%
   * - SLVT share
     - 14.86%
     - 16.53%
     - 2.46%
   * - cells, final
     - 26,480
     - 16,626
     - 23,298

The bank's hold at sign-off is worst at SS (+2.9 ps, at an input), and +3.6 ps at FF.

Own checks
----------

Every own check passed on this build: flat timing, the clock table, hold share, utilization, SLVT share,
scan shift through every chain of each partition and all twelve of the assembled top, the four-state reset
simulation and the floorplan check of every placed level. ``make clock-slew`` has no limit to measure,
because no SDC sets a clock-path slew limit. The DRC deck ran on the windows that sign-off draws, and LVS
traced metal to the cells' pins, as for every earlier run.

Hand-off views
--------------

``make handoff views-check RUN_NAME=top_route_5`` collected the views of the three levels into
build/handoff/ and read each back. The manifests name commit ``8290f04-dirty``: the working tree then held
the renewed runs/signoff.csv and the top's bump model for this outline, which were committed after the
run::

   views_check: rcc_top    lef       macro rcc_top 480.816 x 160.650 um, 620 pins
   views_check: rcc_top    netlist   rcc_top linked at SS and FF on the kit's cells and SRAMs and the
   partitions' views, 23305 instances, ports as the LEF
   views_check: rcc_top    sdc func  read in sta on the netlist, every object found
   views_check: rcc_top    gds       top cell rcc_top, 480.816 x 160.650 um
   views_check: PASS

The check does not judge the Liberty timing figures, the SPEF values, the GDS beyond its top cell and
outline, or whether the budgets are met.

Not run
-------

An uninterrupted ``make signoff`` on an empty build folder at the last commit was not run. The own checks
read the views' netlists and SPEF, which the final stage wrote from the same databases as sign-off, rather
than the sign-off's own copies.
