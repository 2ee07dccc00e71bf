top_cts_1
=========

The first clock tree of the top (``flow/rcc_top/cts.tcl``, then ``flow/rcc_top/crossing_hold.tcl``), built on
the placed top of top_placed_3. The views in ``build/rcc_bank/views`` still came from the placed bank, whose
clock pin loads 821 fF (one unbuffered net to every register) and whose model has no clock-tree path, so
a tree balanced to them would be balanced to a net that the routed bank does not have. The run used
views written the same way as the final ones, one session a corner, from the bank's clock-tree database,
and the request table's final views. Every arrival below rests on those views and is an estimate.

The H-tree is placed by query. Its root stands where the row channel crosses the column gap
(284.11, 73.17 um), the trunk runs from the ``clk`` pin up the gap, and four branches lead along the
channel to the bank columns and along the gap to the north and south strips. Each bank pin has a leaf of
its own in the row channel, and the request table's branch leaves the root with a stage halfway. Ten taps,
one in each strip and channel section and one in the east strip, take the top's sinks, with the clock
gates on taps of their own ahead of the registers, and the divider's gate on its own tap. Only the tap
nets and the gated nets go to ``clock_tree_synthesis -clk_nets``.

Delay comes in whole BUFx4 stages, measured at 24.6 ps at SS: four trunk stages bring the latest pin near
320 ps, the branches to the strips take the delay that their taps lack in common, each tap then takes
its own stages up to 520 ps, and the leaf cell trims each partition pin.

The first build timed the ``clk_reg`` registers at 509 ps at SS, but a session with the slow corner alone
read 610 ps::

   ARR u_clock_gate_reg.u_icg/GCLK clk_reg {slow 4.158e-10 fast 4.158e-10}     both corners loaded
   ARR u_clock_gate_reg.u_icg/GCLK clk_reg {slow 5.182e-10}                      slow corner alone

With both corners loaded, the generated clock takes the early latency of one corner and the late latency
of the other up to its gate. The tree stage now deletes ``clk_reg`` while it balances, so that its
registers are timed by ``clk``, and the constraints bring it back after the tree. The same mixing makes
hold between the two clocks read up to 250 ps worse at both corners (-272 ps at FF, +36 ps with the fast
corner alone), so those paths are left out of repair with both corners loaded and repaired in a session
with the fast corner alone.

.. list-table:: Arrivals at SS and FF (ps), from the ``clk`` pin
   :header-rows: 1

   * - pins
     - target
     - first build, SS
     - top_cts_1, SS
     - top_cts_1, FF
   * - bank clock pins (4)
     - 320, within 15
     - 319.9 to 323.1
     - 320.0 to 323.3
     - 191.0 to 197.8
   * - request table clock pin
     - 320 +/- 15
     - 322.2
     - 321.9
     - 202.8
   * - core registers (556)
     - 520 +/- 40
     - 510.8 to 552.0
     - 510.9 to 552.1
     - 297.7 to 341.7
   * - gated registers (3,796)
     - 520 +/- 40
     - 484.7 to 539.8
     - 485.3 to 539.9
     - 293.8 to 341.1
   * - ``clk_reg`` registers (122)
     - 520 +/- 40, 714 at most
     - 610 (slow corner alone)
     - 511.6 to 516.2
     - 297.9 to 301.0
   * - buffer memories (4 pins)
     - up to 30 ahead of their registers
     - 526.8 to 530.8
     - 526.8 to 530.9
     - 318.2 to 322.7

The memories stand 4 to 7 ps ahead of the registers of their tap. The bank views give 196 to 252 ps
inside the bank, so the latest bank register arrives at about 575 ps, and the request table's at
about 549 ps, against the 595 ps limit. The tree holds 34 H-tree buffers, 86 delay stages and 741 cells
from the tap trees.

After the tree, repair met setup with both corners loaded (+1.6 ps), but the slow corner alone reads
-9.3 ps on nine paths from ``cpl_ready`` to the enables of the merger's queue gates. Those gates are clocked
from their early tap at 369 ps, about 150 ps ahead of the registers behind them, and ``cpl_ready`` keeps
560 ps of its budget outside::

   Startpoint: cpl_ready (input port clocked by clk)
   Endpoint: u_merger.g_bank[3].u_buffer.u_queue.g_entry[5].u_clock_gate.u_icg
   ...
                       369.0 1619.0   clock network delay (propagated)
                              -9.3   slack (VIOLATED)

Hold repair added 3,818 cells, 11.5% of the top's cell area against 8%. Of the 3,540 endpoints under 10 ps
at FF before repair, 3,050 were scan inputs between neighbours of a chain in the merger and the spill
buffer. The chains are stitched by location, so neighbours often hang on different gated branches, and
their clocks differ by more than the 13 ps that a register's own delay covers at FF.

.. list-table:: Timing after the tree and its repair (ps)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup slack, corner alone
     - -9.3 (TNS -76.1)
     - +218.9
   * - hold slack, corner alone
     - +17.2
     - +10.0
   * - hold between clk and clk_reg, FF alone
     -
     - +35.7 and +34.0
   * - hold from one partition to another
     - +242.9
     - +150.5
   * - hold buffers between partitions
     - 0
     - 0
   * - hold cells, share of cell area
     - 3,818, 11.5%
     -

Still open: the gate enables from ``cpl_ready``, which need either the gates on the register taps or a
registered enable, and the scan hold cells, which need the chains restitched after the tree so that
neighbours share a clock leaf. Not checked here: routing, extraction, and the bank's final views.
