top_eco_1
=========

The release 1.1 ECO: HIGH_WATER at 0x34 (interface specification, Registers), made on the routed top of
release 1.0 as the fixed flow builds it (runs/top_repeat_1.rst), in the release 1.1 build (``/var/cache``
clone at commit e7c6658, ``make eco-final``). The patches in ``eco/`` were applied to a copy under
``build/eco`` and the patched top synthesized with the released top's settings (15,897 cells against
16,110, since the whole top is synthesized again). ``flow/scripts/eco_cones.py`` took the fan-in cones of the
11 new registers and of the 13 changed ones from that netlist and mapped their 164 leaves onto the routed
netlist: 151 register, partition and memory pins, 2 input ports (behind their buffers) and the 11 new
registers.

Edits
-----

::

   result eco cells_created 256 nets_created 256 registers_redriven 13
   result eco cells_swept 133 nets_swept 133
   result eco register_block_um 222.3 134.2 279.3 168.5
   result eco loads_moved_to_nearer_copies 7
   result eco chain 10 registers 4516 added 11 before u_counters.req_errors\[5\]$_SDFF_PP0_ 2.5
   result eco hold_cells 0
   result eco cells_moved 0 cells_resized 0
   result eco_hold fast eco_crossing_hold_ps 46.4
   result eco_route nets_touched 479 wires_removed 24082
   result eco_route repair_cells 258
   result eco_route drc 0
   result eco_route nets_unrouted 0

The 245 cone cells and the 11 registers (scan flops, as every register of the top) were placed beside the
register block with every start cell locked, and spread so that no 2 um bin holds a pile. The registers take
their clock from the nearest leaf of the top's tree (``clknet_4_12``, ``_4_6`` and ``_4_3`` of the north
registers, 5.0 to 7.0 um away) and join the core clock's scan chain between two of its registers, which
makes that chain 4,527 long. 22 repeaters went on the ``outstanding`` bits, which run from the request table
on the west side to the register block. No delay cell was needed: the new and changed registers keep 55.8 ps
of hold within their clocks and 46.4 ps between ``clk`` and ``clk_reg`` at the fast corner alone.

Routing
-------

Three ways of routing were tried on the same edits, on top_route_6's database before the fix:

.. list-table::
   :header-rows: 1

   * - routing
     - result
   * - the touched nets' wires taken off, guides of the edit session's incremental global route
     - stalled at 757 markers after five iterations, 943 of 2,285 of them in a column of new cells at the
       register block's west edge
   * - the same, with the new cells spread and the nets whose guides cover a new cell taken off too
     - stalled at 575 to 581 markers; the estimator found no route to over 1,000 pins of untouched nets
   * - every wire taken off, guides cleared, every net routed globally and in detail
     - clean after five iterations, but four pins up to 0.3486 ns of slew (limit 0.32 ns) on nets that
       took other ways than in the release

The ECO therefore routes every net again, as the release's own repair stage does, and repairs slew and load
on the new global routes with the margins of the release's global-route stage (20%, wires of 120 um at
most), which added 258 buffers, before the detailed route. No start cell was moved or resized.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - estimate (doc/plan.rst)
     - this run
   * - cells added
     - 286, at most 572
     - 536 (245 cone, 11 registers, 22 repeaters, 258 route repair)
   * - cells removed
     - about 130
     - 133
   * - cells moved, resized
     - 0
     - 0, 0
   * - nets routed again
     -
     - every net (24,082 wires taken off)
   * - top cells, final
     -
     - 23,702 against 23,299

Sign-off
--------

``signoff run signoff/rcc_top_eco.toml --record`` (``rcc_top-eco``, ``-j 5``), after the partitions' GDS had
been made current again (runs/top_repeat_1.rst): SIGNOFF FAIL, 29 checks passing and one failing::

   FAIL  clocks       14 of 16 items passed, 952 s
           fail slew/func/TT: 62.658 ps (at most 60), u_spill_buffer.spill_data[43]$_DFFE_PP_/CLK; 1 of 4649 pins over
           fail slew/shift/TT: 62.658 ps (at most 60), u_spill_buffer.spill_data[43]$_DFFE_PP_/CLK; 1 of 4649 pins over
   PASS  frozen       7 of 7 items passed
   PASS  goals        6 of 6 items passed (cells_moved 0, at most 0; cells_added 536, at most 572)

The route session takes off and routes again every signal wire, clock nets included, so a clock leaf of the
spill buffer came out with a longer wire than in release 1.0, whose clock slew check passed at 47.4 ps. The
miss stands in signoff/pending. The next run keeps the wires of every clock net that gained no sink (all but
the three north-register leaves that clock the new registers) and routes only the others again; it was not
made in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top, fixed flow (before)
     - ECO top (after)
   * - setup at SS, hold at FF
     - +25.9 ps, +7.3 ps
     - +18.3 ps, +2.9 ps
   * - worst slew
     -
     - 0.2967 ns at ``_18925_/B``, SS (7.3% under the limit)
   * - IR drop, VDD
     - 1.92%
     - 1.92%
   * - power at TT
     - 186.4 mW
     - 186.4 mW
   * - cell area, cells
     - 4,061.0 um², 23,299
     - 4,148.2 um², 23,702
   * - wire length
     - 667,734 um
     - 672,710 um
   * - frozen check
     -
     - 536 added, 133 removed, 0 resized, 0 moved, 20,417 nets rerouted

Equivalence of the ECO netlist with the patched synthesis (``equiv``) and with the patched RTL (``rtl``),
structure, crossings, gate simulation of all twelve bench runs, coverage (100% of lines, 98.7% of
branches), mutants (30 of 30 and 20 of 20), routing, LVS by tracing, DRC on 167 of 833 windows, grid and IR
drop passed. ``--release`` was not run, since the configuration does not pass.

Own checks on the ECO top
-------------------------

``make own-checks-eco`` (own-checks-eco: PASS) on the ECO top's sign-off netlist and SPEF with the released partitions, and
``tests/fourstate/run.sh --tree build/eco/tree`` on the patched RTL:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS: func SS setup +18.06 ps, hold +22.99 ps; func FF +200.53 and +2.95 ps; shift SS +6,840.08 and
       +22.99 ps; shift FF +7,079.32 and +2.95 ps
   * - clock table, the 11 new registers included (4,527 top ``clk`` registers)
     - PASS: latest core register 540.7 ps, ``clk_reg`` 528.6 ps; skew across levels 87.7 ps at SS and
       66.6 ps at FF; bank clock pins within 7.3 ps at SS and 3.6 ps at FF; spread bank 42.0 ps, request
       table 60.9 ps
   * - hold share, SLVT share
     - PASS: 1.68% and 2.90% of the top
   * - scan shift, every chain of the assembled top, the core chain 11 registers longer
     - PASS: all 12 chains with no mismatch, chain 10 with 4,527 registers
   * - four-state reset, patched RTL
     - pass, 400 edges, every control output known

The clock nets were routed again with the rest, and the bank clock pins, within 2.4 ps in release 1.0's top
as the fixed flow builds it, came out within 7.3 ps, and the skew across levels at 87.7 ps against 81.9 ps.
Both stay within their limits. Views of the ECO top (``make views``, ``views-check`` and ``views-compare``)
were not run on this build.
