=========================
erythrite-rcc integration
=========================

erythrite-rcc is delivered as one hardened top, ``rcc_top``, which holds the
request table ``u_reqtab`` and the four banks ``u_bank0`` to ``u_bank3`` as
hardened partitions. The chip sees only the top's ports, which are specified
in the interface specification. This note gives what is needed to place the
block, close timing around it and check it in flat sign-off.

Views
=====

``make views`` writes the hand-off views of every level from its routed
database. Each Liberty view is written in a session with its corner alone,
because with several corners loaded the fast view takes the slow clock to
output and hides hold misses at the level above. The views are written from a
copy of the level's constraints without ``set_driving_cell``, since the timing
model would otherwise count the clock port's driver into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - rcc_bank, rcc_reqtab
     - rcc_top
   * - GDS
     - ``build/LEVEL/final.gds``
     - ``build/rcc_top/final.gds``, with the partitions' layouts in place of
       their abstracts
   * - LEF abstract
     - ``build/LEVEL/views/LEVEL.lef``
     - ``build/rcc_top/views/rcc_top.lef``
   * - Liberty, SS, TT and FF
     - ``build/LEVEL/views/LEVEL_{slow,typical,fast}.lib``
     - ``build/rcc_top/views/rcc_top_{slow,typical,fast}.lib``
   * - netlist
     - ``build/LEVEL/views/LEVEL.v``
     - ``build/rcc_top/views/rcc_top.v``
   * - SPEF
     - ``build/LEVEL/views/LEVEL.spef``
     - ``build/rcc_top/views/rcc_top.spef``
   * - SDC
     - ``constraints/LEVEL.sdc``
     - ``constraints/rcc_top.sdc``

The SDC files select the mode by ``SIGNOFF_MODE`` (``func`` or ``shift``),
set as a Tcl global or in the environment. The top is built on the routed
partitions' views, so the partitions' final databases must exist before the
top's floorplan. The SRAM macros have a typical Liberty view only, so every
figure that involves an SRAM path is an estimate.

Clocks
======

``clk`` is the only clock port. ``clk_reg`` (2.5 ns) is cut from ``clk`` by
the divider's clock gate inside the top and is timed as synchronous to it. The
AXI4-Lite master outside must be clocked by ``clk`` and change its outputs and
sample its inputs only at edges that end a cycle in which ``clk_reg_phase`` is
high, so it runs at the phase of ``clk_reg``. Its ports are constrained
against ``clk_reg`` at the top (1,250 ps each way). In shift mode
``test_mode`` holds every clock gate open and ``clk_reg`` follows ``clk``.

Port budgets
============

The top's port delays are the specification's and are measured from the
``clk`` port. Inside the top, each partition is constrained by a share of the
period from its own mean clock arrival, so that the partition can be closed
alone.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ps, max / min)
     - output delay (ps, max / min)
   * - ``rsp_*``
     - 500 / 0
     - 500 / 0
   * - ``req_*``
     - 625 / 0
     - 625 / 0
   * - ``cpl_*``
     - 560 / 0
     - 560 / 0
   * - ``spill_*``, ``fill_*``
     - 680 / 0
     - 680 / 0
   * - ``axil_*`` (on ``clk_reg``)
     - 1,250 / 0
     - 1,250 / 0
   * - ``rst_n``, ``axil_aresetn``, ``clk_reg_phase``, scan ports
     - 625 / 0
     - 625 / 0
   * - every port in shift mode (10 ns period)
     - 2,500 / 0
     - 2,500 / 0

.. list-table:: Partition budgets (func, from the partition's mean clock arrival)
   :header-rows: 1

   * - budget
     - value
   * - partition input: pin to capturing register, setup included
     - 20% of the period (input delay 1,000 ps)
   * - partition output: launching register to pin
     - 25% of the period (output delay 938 ps)
   * - top: wires and buffers between partitions
     - 40% of the period
   * - partition input hold
     - data may change at the mean arrival (input delay 0)
   * - partition output hold
     - data hold 70 ps past the mean arrival (output delay -60 ps, with the
       10 ps hold uncertainty)
   * - request table inputs from the top's ports (``req_*``, ``rsp_*``)
     - input delay 700 ps, the top's port budget and a short wire; data may
       change 45 ps before the mean arrival (input delay -45 ps)

The request table's ports that come straight from the top's ports sit on its
west edge. The top gives each of them one buffer, in a 4.32 um column of rows
between the die edge and the partition, and adds no delay cells there, so the
request table holds them itself. At the fast corner the top's registers, from whose mean
arrival the port budgets count, lead the request table's registers by up to
31.6 ps (top_groute_4), which the 45 ps covers.

Clock latency budgets
=====================

.. list-table::
   :header-rows: 1

   * - point
     - budget at SS
   * - ``clk`` port to each bank clock pin
     - 520 ps less the bank's mean insertion (241 ps in bank_route_7), the
       four within 15 ps
   * - ``clk`` port to the request table clock pin
     - 520 ps less its mean insertion (205 ps in reqtab_route_8), +/- 15 ps
   * - partition clock pin to its registers and SRAM clock pins
     - spread 60 ps (limit 80 ps)
   * - top core and ``clk_reg`` registers
     - 520 ps +/- 40 ps
   * - any core register or SRAM clock pin, flat
     - 595 ps at most
   * - any ``clk_reg`` register, flat
     - 714 ps at most

Clock arrivals
==============

The table gives the clock arrival at every register and SRAM clock pin of
each instance, from the flat timing sessions of the routed levels of the
release run top_route_3, ``make clock-table``.
The full per-pin table is ``build/own/clock_arrivals.tsv`` (26,243 pins).

.. list-table:: Clock arrival at SS (ps, from the ``clk`` port)
   :header-rows: 1

   * - instance
     - clock
     - registers
     - SRAMs
     - min
     - max
     - mean
     - spread
   * - top
     - ``clk``
     - 4,516
     - 4
     - 467.8
     - 557.8
     - 521.6
     - 90.0
   * - top
     - ``clk_reg``
     - 122
     - 0
     - 525.5
     - 530.7
     - 527.5
     - 5.3
   * - ``u_bank0``
     - ``clk``
     - 4,842
     - 8
     - 471.8
     - 529.5
     - 499.3
     - 57.7
   * - ``u_bank1``
     - ``clk``
     - 4,842
     - 8
     - 464.0
     - 521.8
     - 491.6
     - 57.8
   * - ``u_bank2``
     - ``clk``
     - 4,842
     - 8
     - 472.0
     - 529.7
     - 499.6
     - 57.7
   * - ``u_bank3``
     - ``clk``
     - 4,842
     - 8
     - 464.2
     - 522.1
     - 491.8
     - 57.9
   * - ``u_reqtab``
     - ``clk``
     - 2,185
     - 16
     - 479.4
     - 524.1
     - 490.6
     - 44.6

The bank clock pins arrive at 248.2 to 259.7 ps (within 11.5 ps) and the
request table's at 292.0 ps at SS. The latest core register arrives at 557.8 ps,
under the 595 ps limit, and the skew across levels is 93.8 ps at SS and
78.0 ps at FF, against 100 ps. At FF every arrival lies between 276.3 and
354.3 ps.

Resets
======

Both resets are synchronous and active low. At power-up both are asserted
together. ``rst_n`` is held for at least 16 ``clk`` cycles and released
first, and ``axil_aresetn`` is held until 4 rising edges of ``clk_reg`` have
passed after ``rst_n`` rises, because the register domain takes its reset only
while ``clk_reg`` runs and ``clk_reg`` restarts at the second ``clk`` edge
after release. Nothing may be offered on any port until both resets have
ended. The top registers ``rst_n`` once and every partition registers it
again, so the core reset reaches every register within three ``clk`` edges.
The interface specification gives what each reset alone does.

Scan
====

Full scan with twelve chains: two per partition instance and two at the top,
one of them for the ``clk_reg`` registers. ``scan_en`` and ``test_mode`` are 1
in shift mode, where ``clk`` runs at 100 MHz. The chains of every level are
stitched by location after global placement and again after the clock tree,
one clock net after another, so that neighbours share a clock leaf. No chain
crosses a level, and the SDFH scan flops have only an inverted output, so each
chain inverts at every register.
