handoff_rvt_1
=============

The hand-off set of a build whose partitions hold RVT cells, and the release build's hand-off set collected
again with the mended hand-off SDC. The runs named here:

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - handoff_rvt_1 (release)
     - ``make views-check RUN_NAME=release_1.2`` at commit d59c6c9 on the build of top_route_9
       (runs/bank_route_14.rst), and ``make handoff-rvt-selftest`` and ``make handoff-rvt`` on the same
       build
   * - bank_route_14
     - the stand-in partitions of runs/bank_route_14.rst: the final stages of bank_route_13 and
       reqtab_route_14 with a hold margin of 12 ps in place of 2 ps (204 RVT cells in the bank, 91 in the
       request table), both SIGNOFF PASS
   * - top_route_10
     - a stand-in top on bank_route_14's partitions: commit d59c6c9 with only the partitions' hold margin
       changed to 12 ps, in a build folder of its own; ``make views RUN_NAME=rvt_standin_12ps`` laid the top
       out from its floorplan stage (the top's floorplan reads the partitions' timing views), then
       ``make views-check``, ``make handoff-rvt``, ``make flat-timing OWN_FROM=views``,
       ``make scan-shift-reqtab scan-shift-top hold-share slvt utilization OWN_FROM=views`` and
       ``signoff run signoff/rcc_top.toml`` ran on it

Report
------

With RVT cells in a partition's netlist, ``make views`` and ``make views-check`` stopped at the partition's
hand-off SDC. The script as at commit d591a07, run by ``tests/signoff/handoff_rvt.py`` on bank_route_14's
views netlists (the line number counts the three comment lines of the bad case's copy):

::

   MISS rcc_bank link: [WARNING ORD-2012] Liberty cell BUFx4_ASAP7_75t_R has no LEF master.
   MISS rcc_bank link: [ERROR ORD-2013] instance hold3359 LEF master BUFx4_ASAP7_75t_R not found.
   MISS rcc_bank link: Error: handoff_sdc.tcl, 18 ORD-2013
   MISS rcc_reqtab link: [ERROR ORD-2013] instance hold3379 LEF master HB4xp67_ASAP7_75t_R not found.

Cause
-----

``flow/scripts/handoff_sdc.tcl`` links the views netlist with ``read_verilog`` and ``link_design``, without
a database, and OpenROAD needs a LEF master for every instance there. When the netlist held an RVT cell the
script read the RVT Liberty but not the RVT LEF; ``flow/scripts/open.tcl`` reads the LVT and SLVT LEFs only.
The final stage and the views stage open databases that already hold the RVT library, and the read-back
(``views_check.py``) reads the LEF of every flavor in ``HANDOFF_VT``, so neither failed. The other readers
of a partition netlist without a database are sta sessions (flat timing, the read-back's SPEF and SDC
steps), which need Liberty only and read RVT, and the scan-shift simulation, which reads RVT's cell models.

Fix
---

Commit d59c6c9: the hand-off SDC script reads the kit's RVT LEF with the RVT Liberty when the views netlist
holds an RVT cell. No stage that makes the layout changed.

New own check ``make handoff-rvt`` (``tests/signoff/handoff_rvt.py``, in ``make own-checks``): it writes
each partition's func SDC with ``flow/scripts/handoff_sdc.tcl`` from the views netlist and SPEF. A netlist
that holds RVT cells is taken as it stands; otherwise its first LVT hold buffer or delay cell (an instance
named ``hold*``) is made RVT. It passes when the session exits 0, writes an SDC with a clock, and reports no
error and no instance without a LEF master. ``make handoff-rvt-selftest`` runs it on the bank with the
script as at commit d591a07 (``tests/cases/handoff_rvt_bad/handoff_sdc.tcl``) and passes only on the misses
in ``tests/cases/handoff_rvt_bad/expected``.

Release build (handoff_rvt_1)
-----------------------------

- ``make handoff-rvt-selftest`` at d59c6c9: PASS. With the d591a07 script the check reported
  ``[ERROR ORD-2013] instance hold3176 LEF master HB4xp67_ASAP7_75t_R not found``, an exit of 1 and no SDC
  for the bank; run by hand on both partitions it reported the same for the request table (``hold3214``).
- ``make handoff-rvt`` at d59c6c9: PASS. One cell made RVT in each partition (bank ``hold3176``, request
  table ``hold3214``, HB4xp67 LVT to RVT); both func SDCs written. The bank's SDC equals the hand-off set's
  ``rcc_bank_func.sdc`` below apart from its first line.
- ``make views-check RUN_NAME=release_1.2`` at d59c6c9: ``views_check: PASS`` on every level (kit flavors
  LVT SLVT RVT; bank 27,839 instances, request table 16,681, top 23,037, each linked at SS and FF with its
  ports as the LEF; both SDC modes read with every object found; the GDS top cells and outlines as the LEF).
  Every MANIFEST names commit d59c6c9 and run release_1.2.

The release's netlists hold no RVT cell, so the mended line is not reached in the release's own SDC; the
views, SPEF and databases were not made again. The three GDS files were: their rules depend on the dates of
``flow/scripts/gds.py`` and ``flow/scripts/top_gds.py``, and a fresh checkout gives those scripts a later
date. The GDS files written now equal those that sign-off read (sha256 in each level's sign-off report)
byte for byte once their BGNLIB and BGNSTR dates are set back to the earlier write times (bank 10:07:14,
request table 10:06:39, top 10:10:08, found by trying each second of the earlier run), so the release's
sign-off stands on equal layouts.

Stand-in build (top_route_10)
-----------------------------

The partitions' final stage swapped the flavor of 252 cells in the bank (204 of them to RVT) and 92 in the
request table (91 to RVT), as in bank_route_14; the top's final stage makes no flavor swap. The top was laid out again from
its floorplan stage (22,963 cells at the final stage, setup +31.5 ps at SS in the final stage's own report)
and is not a release layout.

.. list-table::
   :header-rows: 1

   * - run on top_route_10
     - result
   * - ``make views`` (all levels, hand-off set, ``RUN_NAME=rvt_standin_12ps``)
     - made; both partitions' func and shift SDC written from netlists with 204 and 91 RVT cells
   * - ``make views-check``
     - ``views_check: PASS`` on every level, kit flavors LVT SLVT RVT; MANIFEST commit d59c6c9-dirty (the
       12 ps margin)
   * - ``make handoff-rvt``
     - PASS, both netlists taken as they stand (204 and 91 RVT instances)
   * - ``make flat-timing OWN_FROM=views``
     - PASS: func SS setup +3.67 ps, hold +22.76 ps; func FF +205.63 / +4.95 ps; shift SS +6,844.21 /
       +22.76 ps; shift FF +7,080.50 / +4.95 ps
   * - clock table (``make views``)
     - PASS: skew across levels 92.5 ps at SS and 64.9 ps at FF, bank clock pins within 3.7 ps at SS and
       5.8 ps at FF, insertion up to 534.5 ps (clk) and 507.9 ps (clk_reg) at SS
   * - ``make scan-shift-reqtab OWN_FROM=views``
     - PASS: 2 chains of 1,106 and 1,107 flops, no mismatch (the bank's chains passed in bank_route_14)
   * - ``make scan-shift-top OWN_FROM=views``
     - PASS: all 12 chains of the assembled top (26,230 scan flops), no mismatch
   * - ``make hold-share``, ``slvt``, ``utilization``
     - PASS: hold cells 3.27%, 3.70% and 1.54% of cell area; SLVT 14.94%, 15.40% and 9.52% of the cells,
       with 204 and 91 RVT cells reported as neither flavor; channels 11.88 to 12.00 um
   * - ``signoff run signoff/rcc_top.toml``
     - SIGNOFF PASS, 30 checks with the level check (both partitions' runs of bank_route_14): setup
       +30.5 ps at SS, hold +9.5 ps at FF, clock slew 44.0 ps, IR drop 2.12%, DRC clean on 167 of 833
       windows, LVS clean, power 187.4 mW

Not checked
-----------

- No level of the stand-in was taken through ``--release``, and the four-state run and the floorplan check
  were not run on it.
- ``make handoff-rvt-selftest`` needs the bank's views, so it is outside ``make own-selftests`` and CI.
- The GDS rules still depend on script dates; a fresh checkout writes every GDS again, with new dates.
