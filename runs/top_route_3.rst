top_route_3
===========

The release run: ``make -k -j3 signoff SIGNOFF_J=5 TOP_THREADS=5 OWN_JOBS=4 SIGNOFF_ARGS=--record`` on an
empty build folder at commit 12ec5c4, every level from synthesis to GDS and views, the whole sign-off of
each level, then the project's own checks. It ran end to end in 2 h 50 min on 15 cores and gave SIGNOFF PASS
at every level with every own check passing. The partitions came out as bank_route_7 and reqtab_route_8,
with the same cell counts, slacks and layout pictures. The top was built on their views with the ECO stage
changes below, which were first tried on the route of top_route_2.

Tree stage in a fresh build
---------------------------

In a first rebuild of the top from its tree stage, the repair session (``flow/rcc_top/cts_repair.tcl``)
stopped on EST-0104 in ``remove_buffers``, which met the cells that the tree had left without loads. The
session now removes those cells right after it opens the tree database, before the first parasitic
estimate. That rebuild reached the ECO stage (global route +12.8 ps, route +20.4 ps at SS, 0 markers) and
was cut off before its sign-off, so its only use was to show the fix.

ECO stage
---------

Three misses of top_route_2 were worked in ``flow/rcc_top/eco.tcl``, each tried on top_route_2's route
before this run.

- The slew miss (4 pins at 0.606 ns on one net) came from repeaters placed on a straight line across
  ``u_bank3``, which the router went round. The stage reads the violators of ``report_check_types
  -max_slew``, walks the routed wire of each net from its driver, and inserts a BUFx12f at half of the
  routed length to the farthest load. A line of the report that the stage cannot parse stops it.
- Flat timing missed ``scan_out[9]`` by 1.1 ps, since it counts output budgets from the mean arrival of
  every register of the die, 37 ps before the top's own. Setup to the outputs is now repaired against
  budgets 50 ps tighter, which are put back before the stage saves.
- Flat hold missed on the fill inputs by 2.0 ps for the same reason. The hold margin on input-port paths
  rose from 35 to 45 ps.

The first trial of the output rule moved every output port buffer farther than 20 um from its port onto
the port. Its sign-off met setup (+21.8 ps) and hold (+6.4 ps) with no pin over the slew limit, but flat
timing read func SS setup -14.6 ps at ``scan_out[8]``, whose buffer had been taken from the way of its
driver (``wire12865`` at 472, 21 um) and left 219 um of wire unbuffered, and FF hold -2.5 ps at
``fill_data[23]`` into ``u_fill_input.input_data[23]`` with the 35 ps margin. That trial's sign-off also
failed ``levels`` and ``record``, because its folder held no partition sign-off. A buffer is now moved only
where that shortens the path from its driver to the port by more than 20 um. In this run that is the buffer
of ``scan_out[9]`` alone::

   result eco slew_net net9926 routed_um 259.3 split_um 275.16,145.40 loads 2
   result eco slew_net net10174 routed_um 208.1 split_um 269.58,129.51 loads 1
   result eco slew_pins 3 slew_cells 2
   result eco port_buffer_moved scan_out[9] port_buffer_183
   result eco input_hold_cells 512
   result eco output_before scan_out[10] -10.2
   result eco output_before scan_out[9] -9.8
   result eco drc 0
   result final slow setup_slack_ps 21.8

The two outputs that missed the tighter budgets were repaired by resizing 14 cells, after which no output
was below zero against them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_2 with ECO (``rcc_top.s9``)
     - top_route_2, first trial of the new ECO stage
     - top_route_3 (``build/signoff/rcc_top``)
   * - verdict
     - OPEN
     - FAIL (levels, record, a stale pending row)
     - PASS, 29 checks
   * - setup at SS, sign-off (ps)
     - +25.8
     - +21.8
     - +21.5
   * - hold at FF, sign-off (ps)
     - +6.4
     - +6.4
     - +7.0
   * - pins over the slew limit
     - 4 (0.606 ns)
     - 0
     - 0 (worst 0.3196 ns against 0.32 at ``wire9950/A``)
   * - flat timing, func SS setup (ps)
     - -1.1
     - -14.6
     - +6.3
   * - flat timing, FF hold (ps)
     - met
     - -2.5
     - +6.6
   * - IR drop, bump model
     - 1.79%
     - 1.79%
     - 1.79%
   * - cells
     - 23,510
     -
     - 23,603
   * - hold cells, share of cell area
     - 1.44%
     -
     - 1.56%

Flat timing (``make flat-timing``, on the sign-off's own netlists and SPEF of the three levels) read, in
ps::

   mode   corner  setup_worst  hold_worst
   func   SS            6.32       29.00
   func   FF          191.68        6.64
   shift  SS         6854.69       29.00
   shift  FF         7088.29        6.64

The worst slew at the top, 0.3196 ns against 0.32 at SS on the net that the global-route repair split
across ``u_bank3``, leaves 0.4 ps of margin. DRC ran on the sign-off's 177 of 884 windows and LVS traced
metal to the cells' pins, without devices, as for every earlier run.

Bench change after the run
--------------------------

After this run the ``errors`` run of the bench gained a case that sends one more fragment, with the same
transfer ID, to every one of the 1,024 slots once its transfer has completed, and checks that each is
counted as stale with no completion, fill request or other counter change. It catches two request-table
mutants that the release run's bench left alive (a slot valid bit stuck at 1 in the fragment check). With
that bench, ``signoff run --only`` passed bench, coverage and gatesim at the top
(``build/signoff/tb_top_check``), bench, mutants and gatesim in the bank (``tb_bank_check``), gatesim in the
request table (``tb_reqtab_check``), and mutants in the request table (``tb_mut_reqtab``, 28 of 30) and at
the top (``tb_mut_top``, 29 of 30). The other checks of the release run do not read the bench.
