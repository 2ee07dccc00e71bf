top_repeat_1
============

Two builds of release 1.0's flow gave two different tops. top_route_6 made 452 input-port and 21 register
delay cells in the top's ECO stage, while top_route_5 and a second ``make signoff`` of the same flow (commit
46d4bab, run elsewhere, whose databases are not kept here) made 478 and 19 and read setup +26.2 ps at SS
against +23.6 ps. This run found the cause, removed it and built the top twice from the same partitions.

Stages run again
----------------

Each stage of the top was run again from the input database that top_route_6 had given it, with the release
run's thread counts (5 for placement, 8 for the top's later stages), and its database compared with top_route_6's
through ``write_def`` and sha256. Every one was equal, and so were the logs apart from times and file paths.

.. list-table::
   :header-rows: 1

   * - stage, from
     - conditions
     - DEF
   * - floorplan to placed, from ``synth.v``
     - as released; from a synthesis made in another folder (only the ``src`` attributes differ); under
       ``taskset -c 0-3``
     - equal at every stage
   * - tree (three sessions), from ``placed.odb``
     - as released; under ``taskset -c 4-7``
     - equal
   * - global route, from ``cts.odb``
     - 29 min here against 41 min in the release run, under other load
     - equal, guides too
   * - detailed route, from ``groute.odb``
     -
     - equal
   * - ECO, from ``route.odb``
     - as released; the same result lines at 4 threads, and with glibc's AVX2 and FMA code paths switched off
       (``GLIBC_TUNABLES``)
     - equal

Both partitions, built again from an empty folder (``/var/cache`` clone at commit 1a0cd21, then 64e98e1),
gave final databases equal to top_route_6's and left their runs/signoff.csv rows unchanged.

The divergence
--------------

The same clean build's top followed top_route_6 byte for byte through global placement (``global.odb``
identical) and left it in the placed stage, at the mirroring step after detailed placement::

   top_route_6                                this build
   [INFO DPL-0020] Mirrored 10072 instances   [INFO DPL-0020] Mirrored 10071 instances
   [INFO DPL-0022] HPWL after  496955.5 u     [INFO DPL-0022] HPWL after  496955.3 u

Five more runs of that stage on the same ``global.odb`` mirrored 10,072 cells. ``optimize_mirroring`` keeps
its nets in a table keyed by their addresses, copies the table into a list and sorts it by wirelength, where
nets of equal wirelength keep the table's order. The order in which it tries cells, and so which of two
cells on one net it mirrors, therefore follows where the nets lie in memory, which changes from run to run.
One cell mirrored otherwise moved the tree, the repair and the routes of every later stage. The top also
called the command at the end of its tree stage (``cts_repair.tcl``).

Fix
---

The top no longer calls ``optimize_mirroring`` (``flow/rcc_top/settings.tcl``). It had gained 0.7% of
wirelength in the placed stage and 0.7% after the tree. The partitions keep it. Their databases were equal in
top_route_5, top_route_6 and this run, but the same cause can move them too, and that is listed as a known
limit. Three other loose ends were closed at the same time:

- Thread counts are pinned in the flow (``override``: 5 for synthesis, placement and the partitions' back
  end, 8 for the top's later stages and the ECO). A plain ``make signoff`` used to take 8, 6 and 4 from the
  defaults, where the release runs gave 5, 5 and 8 on the command line.
- The top's tree aims each partition pin from the mean insertion that the partition's final stage logs. Those
  lines are now a stamped input of the tree stage (``build/rcc_top/partition_insertion.txt``).
- Synthesis runs the flow's two steps in order. Under ``make -j3`` the second had started before the first
  had written its output and failed.

Two builds of the top
---------------------

With the fix, the top was built twice from the same partitions, from synthesis to GDS: once in the release
1.1 build (``/var/cache`` clone, build folder of its own) and once in a second clone whose build folder
reached the first build's partitions by links (commit 01e6a1c, ``make top-final``, the two side by side).
Every stage's ``result`` lines were equal (floorplan, grid, scan, fences, global and placed, the tree's
three sessions, global route, route, the top's own ECO stage and final), and so were the databases of
placed, tree, global route, route, ECO and final through ``write_def``, and the two ``final.def`` files byte
for byte::

   result mirroring skipped
   result groute setup_slack_ps 30.0
   result eco slew_pins 65 slew_cells 23
   result eco input_hold_cells 444
   result eco register_hold_cells 37
   result final_routed slow setup_slack_ps 26.3
   result final cells 23299

The fixed flow gives neither of the two earlier outcomes: its ECO stage cuts 23 slew nets and adds 444
input-port and 37 register delay cells.

Sign-off of the two builds
--------------------------

``signoff run signoff/rcc_top.toml`` on each build (``-j 4``, side by side) gave the same 19 figures, among
them setup +25.876 ps at SS, hold +7.251 ps at FF, cell area 4,061.04 um², wire length 667,734 um and power
14.451 mW, and 28 passing checks each. Both failed ``levels``: the second build's ``make top-final`` had
written the partitions' GDS again through its links, since the GDS rule of a partition depends on
``flow/scripts/gds.py`` by date and that file was newer in the second clone. The new files differed from the
ones that the partitions' own runs had judged only in the write time that the GDS records carry, and that
left the top without the partitions' power too. The two files were given back the write times of their first
build (a search over the seconds of the build found the one whose sha256 equals the input that each
partition's run lists) and the release build's top was signed off again: SIGNOFF PASS, 29 checks, setup
+25.9 ps at SS, hold +7.3 ps at FF, power 186.4 mW. That a date rule can rewrite a partition's GDS under a
linked build folder stays a weakness of the flow.

Against top_route_6 the top's figures moved a little: setup +25.9 ps (+23.6), hold +7.3 ps (+8.9), cell area
4,061.0 um² (4,054.9), wire length 667,734 um (667,787). Flat timing across the levels on the views of this
build: func SS setup +18.06 ps and hold +22.98 ps, func FF +195.74 and +5.07 ps, shift SS +6,840.78 and
+22.98 ps, shift FF +7,058.26 and +5.07 ps. Skew across levels 81.9 ps at SS (80.9) and 59.4 ps at FF
(52.1), bank clock pins within 2.4 ps, latest core register 533.9 ps and ``clk_reg`` register 526.8 ps.
Every own check passed (``make own-checks`` from the views, since the sign-off folder was being written
again at the time).
