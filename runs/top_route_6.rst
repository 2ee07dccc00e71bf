top_route_6
===========

The release 1.0 run. ``make -k -j3 release SIGNOFF_J=5 TOP_THREADS=8 OWN_JOBS=4 SIGNOFF_ARGS=--record
FLOW_THREADS=5 BACKEND_THREADS=5`` started at 14:44 on an empty build folder from a clean clone of commit
23b740f, and its ``make signoff`` part ran without a stop to the end of the own checks at 18:26, 3 h 42
min later. It rebuilt every level from synthesis to GDS, the ECO and final stages included, ran ``signoff
run --record`` on each level and then the project's own checks. No file was changed during the run.

The ``--release`` runs were started by hand with the same commands as ``make release``, beside the rest of
the run rather than after it: the bank's and the request table's as soon as their ``--record`` runs had
passed (``build/signoff/rcc_bank.release``, ``rcc_reqtab.release``, ``-j 3``), and the top's as soon as
its own had passed (``build/signoff/rcc_top.release``, ``-j 5``). The sequential ``--release`` step of
``make release`` was stopped as it began, so ``make`` ended with Error 143 on that line and on nothing
else. A CI trial (``.ci/run`` with an empty HOME) on a clean clone of the same commit ran beside it and
passed in 18 min. ``make views views-check RUN_NAME=release_1.0`` followed and passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - ``--record`` run
     - ``--release`` run
   * - rcc_bank
     - SIGNOFF PASS, 28 checks, 21 min
     - SIGNOFF PASS, 29 checks, 35 min
   * - rcc_reqtab
     - SIGNOFF PASS, 28 checks, 12 min
     - SIGNOFF PASS, 29 checks, 24 min
   * - rcc_top
     - SIGNOFF PASS, 29 checks (levels included), 45 min
     - SIGNOFF PASS, 30 checks, 35 min

Every own check passed: flat timing, the clock table, clock slew (no SDC limit to measure), hold share,
utilization, SLVT share, scan shift through every chain of each partition and all twelve chains of the
assembled top, the four-state reset simulation and the floorplan check of every placed level.

Against top_route_5
-------------------

The partitions repeated top_route_5 exactly. The bank's routed database again read -1.1 ps of setup and
-0.4 ps of hold at SS before the final stage's 25 and 3 Vt swaps, and the ``--record`` runs rewrote the
partitions' rows of runs/signoff.csv with the same values. The top repeated top_route_5 through global
route (``result groute setup_slack_ps 31.1``, no hold cell between partitions) and differs from its ECO
stage on, which top_route_5 had run again in a copy of its build folder::

   result eco slew_pins 50 slew_cells 14
   result eco input_hold_cells 452
   result eco register_hold_cells 21
   result eco changed_cells 940

top_route_5's ECO had cut 13 nets and added 478 input-port and 19 register delay cells. The cause of the
difference was not traced. The top's sign-off figures moved by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - rcc_top
     - top_route_5
     - top_route_6
   * - setup at SS (ps)
     - +26.2
     - +23.6
   * - hold at FF (ps)
     - +8.4
     - +8.9
   * - worst slew (ns, limit 0.32)
     - 0.2918
     - 0.2902 at ``_24841_/A1``, SS
   * - IR drop, VDD
     - 1.92%
     - 1.92%
   * - clock slew (ps, limit 60)
     - 46.7
     - 47.4
   * - power at TT (mW)
     - 186.4
     - 186.4
   * - cell area (um²)
     - 4,056.1
     - 4,054.9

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
     - 77,243 (78,300), 480.82 x 160.65 um, 2.99 to 1
   * - utilization, placed and final
     - 53.78% and 58.51%
     - 51.94% and 54.63%
     -
   * - setup at SS, sign-off (ps)
     - +14.8
     - +26.7
     - +23.6
   * - hold, sign-off (ps)
     - +2.9 at SS, +3.6 at FF
     - +6.5 at FF
     - +8.9 at FF
   * - worst slew (ns, limit 0.32)
     - 0.300 at FF (6.3% margin)
     - 0.2759 (13.8%)
     - 0.2902 (9.3%)
   * - IR drop, VDD and VSS
     - 0.36% and 0.27%
     - 0.42% and 0.31%
     - 1.92% and 1.25% (bump model)
   * - DRC windows drawn
     - 36 of 108
     - 36 of 96
     - 167 of 833
   * - hold cells, share of cell area
     - 2.85%
     - 2.77%
     - 1.69%
   * - SLVT share
     - 14.86%
     - 16.53%
     - 2.48%
   * - mutants caught
     - 27 of 30, control 19 of 20
     - 28 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - cells, final
     - 26,480
     - 16,626
     - 23,276

Flat timing (``make flat-timing`` on the sign-off runs' netlists and SPEF of the three levels), worst slack
in ps::

   mode   corner  setup_worst  hold_worst
   func   SS            18.06       22.98
   func   FF           186.89        5.07
   shift  SS          6842.18       22.98
   shift  FF          7068.33        5.07

Clock table (``make clock-table``) at SS::

   top        rcc_top     clk            4516      4    453.4    534.3    494.8       80.9
   top        rcc_top     clk_reg         122      0    524.6    531.1    527.9        6.4
   u_bank0    rcc_bank    clk            4842      8    473.8    515.8    492.6       42.0
   u_reqtab   rcc_reqtab  clk            2185     16    460.2    521.2    484.4       61.0
   clk skew across levels 80.9 ps (u_merger.g_bank[2].u_buffer.head_data[25]$_DFFE_PP_/CLK to
   u_fill_input.bank_fill_valid[2]$_SDFF_PN0_/CLK), limit 100 ps
   bank clock pins within 1.2 ps, limit 15 ps

At FF the skew across levels is 52.1 ps and the bank clock pins lie within 2.6 ps. The latest core register
arrives at 534.3 ps and the latest ``clk_reg`` register at 531.1 ps (limits 595 and 714 ps).

Hand-off views
--------------

``make views views-check RUN_NAME=release_1.0`` wrote 13 files a level into build/handoff/ (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF under each corner, SDC of func and shift, clock arrivals, budgets
and MANIFEST) and read each back::

   views_check: rcc_top    netlist   rcc_top linked at SS and FF on the kit's cells and SRAMs and the
   partitions' views, 23283 instances, ports as the LEF
   views_check: rcc_top    budgets   617 ports in both modes, every one in the netlist
   views_check: PASS

The manifests name commit ``23b740f-dirty``, because the ``--record`` runs had rewritten runs/signoff.csv
in the clone by then. The only change in it is the top's rows, which are committed after the run.

Not run
-------

The ``--release`` runs did not come from ``make release`` itself, as said above. The DRC deck ran on the
windows that sign-off draws, and LVS traced metal to the cells' pins. The views check does not judge the
Liberty timing figures, the SPEF values or the GDS beyond its top cell and outline.
