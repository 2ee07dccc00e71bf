=========================
erythrite-rcc integration
=========================

erythrite-rcc is delivered as one hardened top, ``rcc_top``, which holds the
request table ``u_reqtab`` and the four banks ``u_bank0`` to ``u_bank3`` as
hardened partitions. The chip sees only the top's ports, which are specified
in the interface specification. This note gives what is needed to place the
block, close timing around it and check it in flat sign-off.

Release 1.2
===========

Release 1.2 is laid out again from synthesis, so every level changes: the
request table and the bank carry the transfer-tracking repairs (design review,
findings 22 to 24), the top carries the register HIGH_WATER (interface
specification, Registers), and the outlines change (bank 174.53 x 53.19 um,
request table 55.51 x 158.22 um, top 487.08 x 160.65 um). Ports, pin sides,
clocks and budgets keep their names and values. The chip replaces every view
of release 1.0 with those of ``build/handoff/``.

Views
=====

``make views`` writes the views of every level from its routed database into
``build/LEVEL/views/``, beside the level's GDS ``build/LEVEL/final.gds``, and
then collects them (``make handoff``), with the constraints of each mode, the
clock arrivals and the budgets, into one folder a level,
``build/handoff/LEVEL/``.
Each Liberty view is written in a session with its corner alone, because with
several corners loaded the fast view takes the slow clock to output and hides
hold misses at the level above. The views are written from a copy of the
level's constraints without ``set_driving_cell``, since the timing model would
otherwise count the clock port's driver into every arc. A partition's netlist
can hold RVT buffers and delay cells, which its final stage uses to repair the
last hold misses, so a flat reading loads the kit's RVT LEF and Liberty beside
LVT and SLVT. A tool that links the netlist without a database, as OpenROAD
does for the hand-off SDC, needs the RVT LEF as well as the Liberty; sta needs
the Liberty only. The netlists of the release build hold no RVT cell. The
hand-off set and its read-back, flat timing and scan shift were run on a
stand-in build whose partitions hold 204 and 91 RVT cells (run top_route_10,
runs/handoff_rvt_1.rst).

.. list-table:: Hand-off views in ``build/handoff/LEVEL/``, LEVEL being ``rcc_bank``, ``rcc_reqtab`` or ``rcc_top``
   :header-rows: 1

   * - file
     - generator
     - use in the chip
   * - ``LEVEL.gds``
     - ``flow/scripts/gds.py`` from the final DEF, and ``top_gds.py`` for
       the top, which puts the partitions' layouts in place of their
       abstracts
     - layout for the chip's GDS
   * - ``LEVEL.lef``
     - ``write_abstract_lef`` in ``flow/scripts/views.tcl``
     - abstract for floorplan, placement and routing around the block
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` in ``views.tcl``, one corner a session
     - timing model at SS, TT and FF for timing the block as one cell
   * - ``LEVEL.v``
     - ``write_verilog`` in ``views.tcl``, without fillers and tap cells
     - netlist for flat timing and gate-level simulation
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``extract_parasitics`` in ``flow/scripts/final.tcl`` with the kit's
       ``rcx_patterns.rules``
     - parasitics of the netlist for flat timing
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``flow/scripts/handoff_sdc.tcl`` from ``constraints/LEVEL.sdc``
     - constraints of each mode, for timing the block alone or in flat
       sign-off
   * - ``LEVEL_clock_arrivals.tsv``
     - ``tests/signoff/clock_table.py`` (``make clock-table``), cut to the
       level by ``flow/scripts/handoff_files.py``
     - clock arrival at SS and FF of every register and SRAM clock pin, by
       level and instance, for the chip's clock tree and hold analysis. The
       top's table holds the pins of every level.
   * - ``LEVEL_budgets.toml``
     - ``flow/scripts/handoff_files.py`` from the two SDC files, the
       Liberty views, the clock table and ``tests/signoff/targets.toml``
     - port delays of each mode, clock insertion and clock limits
   * - ``MANIFEST``
     - ``flow/scripts/handoff_files.py``
     - list of the files with their sha256, size and generator, the commit
       and the run name

The three SPEF files of a level are one extraction under each corner's name,
because the kit has one set of extraction rules. The top is built on the
routed partitions' views, so the partitions' final databases must exist before
the top's floorplan. The SRAM macros have a typical Liberty view only, so every
figure that involves an SRAM path is an estimate.

The SDC files in ``constraints/`` select the mode by ``SIGNOFF_MODE``
(``func`` or ``shift``), set as a Tcl global or in the environment, and they
source the sign-off's ``sdc.tcl`` to find the register nearest the mean clock
arrival. The hand-off SDC of each mode is that file read on the level's
netlist and SPEF with the mode fixed and written back by ``write_sdc``, so
OpenSTA reads it as it stands. Every port delay in it names that register's
clock pin as its reference pin, and every clock is propagated.

In ``LEVEL_budgets.toml`` each ``[[func.input]]``, ``[[func.output]]``,
``[[shift.input]]`` and ``[[shift.output]]`` table holds the ports that share
a clock, a reference pin and a delay (``max`` and ``min``, in ps), read from
the hand-off SDC. The ``[clock]`` table holds the clock limits of
``tests/signoff/targets.toml``, the level's clock-tree insertion at its clock
pin from each Liberty view, and the arrivals of each instance and clock from
the clock table. The budgets of the section Clock latency budgets are not in
the file, because no constraint file holds them.

The hand-off set of release 1.2 was collected from the build of run
top_route_9 (runs/bank_route_14.rst), whose sign-off figures equal those of
top_route_8, at commit d59c6c9 with ``RUN_NAME=release_1.2``
(runs/handoff_rvt_1.rst). The MANIFEST names the
commit (``git rev-parse --short HEAD``, with
``-dirty`` when the tree holds uncommitted changes) and the run name, which is
set by ``RUN_NAME`` (``unnamed`` unless given), for example
``make handoff RUN_NAME=release_1.2``. ``HANDOFF_FROM`` names another folder
laid out as ``build/`` to collect from, and ``HANDOFF_OUT`` the output folder.
With a folder other than ``build/``, no layout stage and no clock table is
run.

Read-back check
---------------

``make views-check`` collects the set and then reads every view in the tool
that uses it. It prints a line for each level and view, the misses and PASS or
FAIL to ``build/handoff/views_check.txt``. It exits 1 on a miss and 2 when a
file, a tool or the kit's configuration is missing or a session does not
finish. A view that a tool rejects is a miss.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - passes when
   * - MANIFEST
     - Python
     - every file of the set is listed with its sha256 and size, and the
       three SPEF files are one extraction
   * - LEF
     - OpenROAD ``read_lef``
     - no error or warning, and the macro LEVEL exists
   * - Liberty
     - OpenROAD ``read_liberty``
     - no error or warning, and the cell LEVEL has the LEF's pins at every
       corner
   * - netlist
     - OpenROAD ``read_verilog``, ``link_design``
     - it links with no warning at SS and FF on the kit's cells (the
       ``WC_`` and ``BC_`` lists of the kit's ``config.mk``) and SRAM views,
       the top also on the partitions' LEF and Liberty, and its ports are
       the LEF's signal pins
   * - SPEF
     - sta ``read_spef``
     - no warning on the linked netlist
   * - SDC
     - sta ``read_sdc`` and a first timing update
     - no warning or error in either mode, so an object that is not found
       (``Warning 366``) is a miss
   * - clock table, budgets
     - Python
     - both parse, the table holds pins of the level only, and every port in
       the budgets is a port of the netlist
   * - GDS
     - KLayout
     - the only top cell is LEVEL, its outline lies within 1 um of the LEF's,
       and the top's GDS holds the partitions' layouts

The check does not judge the timing figures of the Liberty views, the values
of the SPEF, DRC or LVS of the GDS, or whether the budgets and clock limits
are met, which sign-off and ``make clock-table`` judge. Warnings that the
kit's own LEF and Liberty files give when read are not counted.
``make views-check-selftest`` runs the check on ``tests/cases/views_bad``, a
one-cell level whose netlist uses a cell that the kit lacks, whose func SDC
and budgets name a port that the level lacks and whose GDS has the wrong top
cell. It passes only when the check reports each of these.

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

The top's port delays are the specification's. Each counts from the clock
arrival at the reference register named in the hand-off SDC (``-reference_pin``),
the register whose arrival is nearest the mean of its clock's registers, and not
from the ``clk`` port. That register is the one nearest the mean arrival of
the top's registers of the clock, which in release 1.2 (top_route_7, ``make
clock-table``) is 490.8 ps after the port at SS and 301.1 ps at FF for ``clk``,
and 502.2 ps and 293.9 ps for ``clk_reg``. Inside the top, each partition is constrained by a share of the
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
   * - ``axil_*``, ``axil_aresetn`` included (on ``clk_reg``)
     - 1,250 / 0
     - 1,250 / 0
   * - ``rst_n``, ``clk_reg_phase``, scan ports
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
     - 520 ps less the bank's mean insertion (236.6 ps in top_route_6), the
       four within 15 ps
   * - ``clk`` port to the request table clock pin
     - 520 ps less its mean insertion (205.7 ps in top_route_6), +/- 15 ps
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
each instance, from the flat timing sessions of the routed levels of
release 1.2's run top_route_7, ``make clock-table``.
The full per-pin table is ``build/own/clock_arrivals.tsv`` (26,282 pins).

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
     - 4,527
     - 4
     - 443.6
     - 522.8
     - 490.8
     - 79.2
   * - top
     - ``clk_reg``
     - 122
     - 0
     - 499.5
     - 506.1
     - 502.2
     - 6.6
   * - ``u_bank0``
     - ``clk``
     - 4,842
     - 8
     - 454.6
     - 519.9
     - 482.0
     - 65.3
   * - ``u_bank1``
     - ``clk``
     - 4,842
     - 8
     - 455.5
     - 521.0
     - 482.9
     - 65.5
   * - ``u_bank2``
     - ``clk``
     - 4,842
     - 8
     - 450.6
     - 515.7
     - 477.9
     - 65.1
   * - ``u_bank3``
     - ``clk``
     - 4,842
     - 8
     - 455.9
     - 521.5
     - 483.4
     - 65.6
   * - ``u_reqtab``
     - ``clk``
     - 2,213
     - 16
     - 468.5
     - 526.6
     - 489.4
     - 58.1


The bank clock pins arrive at 238.1 to 241.7 ps (within 3.7 ps) at SS and within
13.6 ps at FF, and the request table's at 293.7 ps at SS. The latest core register
or SRAM clock pin arrives at 526.6 ps and the latest ``clk_reg`` register at 506.1
ps, under the 595 and 714 ps limits, and the skew across levels is 83.1 ps at SS
and 65.5 ps at FF, against 100 ps. At SS its ends are ``u_spill_buffer.write_low_data[29]$_DFF_P_/CLK`` and ``u_reqtab/u_store.u_sram5/u_macro/wclk``.
The routed trunk left the west banks later than the east ones, so the top's
ECO stage changes the LVT cells of the west branches to SLVT (5 cells), with
their footprints and wires kept.

Resets
======

Both resets are synchronous and active low. At power-up both are asserted
together. ``rst_n`` is held for at least 16 ``clk`` cycles and released
first, and ``axil_aresetn`` is held until 4 rising edges of ``clk_reg`` have
passed after ``rst_n`` rises, because the register domain takes its reset only
while ``clk_reg`` runs. The first ``clk_reg`` edge after a core reset is the
third ``clk`` edge that samples ``rst_n`` high. Nothing may be offered on any port until both resets have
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

Known limits
============

The SRAM macros have typical Liberty views only, so every timing, power and
IR-drop figure that involves an SRAM path is an estimate. The DRC deck runs
on the windows that sign-off draws (167 of 833 at the top, 36 of 108 in the
bank and 36 of 96 in the request table in top_route_8), not on the whole
die. The kit has no LVS deck, so LVS traces the GDS's metal and vias to the
cells' pins and extracts no device, and the partitions are traced to their
pins at the top. The worst slew keeps less than the 10% margin that repair
aims at on two pins in top_route_8: 0.2988 ns at FF in the bank
(``u_lookup/_09184_/B1``) and 0.2968 ns at FF at the top
(``eco_slew_3_12793/A``), against 0.32 ns.
