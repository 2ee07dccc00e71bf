bank_route_1
============

The bank from ``placed.odb`` through the clock tree, routing and fill to ``final.odb`` and ``final.gds``,
with the same stages as reqtab_route_1 (memory clock pins on the register tree, freed delay cells for hold,
buffered scan enable, dangling scan-out drivers removed), followed by the first whole sign-off run.

Clock tree
----------

The tree reaches 42 clock gates and 4,559 clock pins, of which eight belong to the six memories.
After the tree the mean insertion is 227 ps at SS and 135 ps at FF, with spreads of 48 and 33 ps. Routing
moved the mean to 236 ps and the spread to 87 ps at SS, against the 80 ps limit. The registers alone span
215 to 279 ps. The line memory ``u_update/g_line[0]`` arrives at 302 ps::

   late 278.8 u_open_buffer/credit$_SDFF_PN0_/CLK clknet_leaf_55_clk_regs
   late 302.4 u_update/g_line[0].u_line/u_macro/rclk clknet_memory_4

Its buffer is fed from the net above the nearest ungated leaf, and that leaf is itself one of the latest.
The feeding net should be chosen by its arrival rather than its distance.

Setup
-----

Two kinds of path fail, and neither can be closed by the back end.

Each entry of the open, fragment and fill input buffers has a clock gate whose enable is the input valid
ANDed with the write pointer. The gate is clocked about 100 ps ahead of the registers, because its own
subtree lies below it, while the input's budget counts from the registers' mean arrival::

   Startpoint: frag_valid (input port clocked by clk)
   Endpoint: u_frag_buffer.g_entry[1].u_gate.u_icg
   ...
                      128.7 1378.7   clock network delay (propagated)
                      -53.6 1285.1   library setup time
                            -110.5   slack (VIOLATED)

Even with no logic between the pin and the gate the slack would be +37 ps, so the enable must come from a
register, or the entries must be written through a multiplexer instead of a gated clock.

The second is the path from an input buffer's read pointer through the miss queue, the lookup and back into
the miss queue's line registers (36 cells, noted in bank_placed_2). Placement estimated it at -28 ps after
the tree. Global routing read -139 ps in a first pass and -190 ps after the buffered scan enable was added,
and after detailed routing it is -144 ps. About 400 ps of the path is wire on the span from the input
buffers across the bank.

.. list-table::
   :header-rows: 1

   * - figure
     - cts
     - global route
     - final
   * - setup slack at SS (ps)
     - -72.4
     - -189.6
     - -143.6
   * - TNS at SS (ps)
     - -1,077
     - -66,005
     - -38,950
   * - hold slack at FF / SS (ps)
     - +7.3 / +22.2
     - -12.6 / +14.9
     - +0.2 / +27.2
   * - mean insertion at SS / FF (ps)
     - 227.3 / 135.4
     - 243.2 / 150.0
     - 236.0 / 145.1
   * - spread at SS / FF (ps)
     - 48.1 / 32.9
     - 106.8 / 79.5
     - 87.3 / 63.6
   * - hold cells, share of cell area
     - 2,858, 7.07%
     - 3,111, 7.48%
     - 3,111, 7.48%
   * - overflow, router markers
     -
     - 0 (30.9% of tracks)
     - 0
   * - cells, SLVT share
     - 25,852, 17.4%
     - 26,734
     - 26,734, 22.0%

The spread at global route comes from the router's estimate of the clock wires. The extracted tree reads
less, but not within the limit.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 20 checks passed, among them DRC, LVS, routing, grid, structure,
equivalence, the bench and clocks (skew 64 ps, port skew 43 ps, clock slew 40 ps, hold +2.4 ps at FF). The failures:

- ``slack``: setup -143.6 ps at SS in func, 898 of 9,428 endpoints, 39.3 ns in all (the two kinds above),
  and ``cpl_data[7]`` 3.6 ps short of its output budget.
- ``electrical``: 35 pins over the 320 ps slew limit at SS, the worst the test-enable pins of the miss
  queue's clock gates (434 ps). The test-mode net is buffered after the tree against the placement
  estimate, without margin.
- ``rtl``: 773 of 4,398 registers and 142 of 440 memory inputs differ from the RTL. The lookup and spill
  units changed after the bank was synthesized, so every database of this run lags the RTL.
- ``gatesim``: ``test=workload`` fails on the synthesized and the final netlist (two-line mixed throughput
  972 of 1,000, under 97.7%), which follows from the stale netlist.
- ``mutants``: 22 of 30 caught (73.3%, against 85%), which is for the bench.
- ``power`` and ``ir``: the same workload fails on the final netlist, so no activity was measured and IR
  drop was not computed.

Memory paths are estimates, since the memories have a typical view only. The views in
``build/rcc_bank/views`` were written from this database. Their hold slack at FF reads -10.7 ps without the
input drivers, so the input hold cells leave no margin there.
