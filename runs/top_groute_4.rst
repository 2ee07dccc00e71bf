top_groute_4
============

The top of commit 0d7c978 on the partitions of bank_route_3 and reqtab_route_5, from the tree database of
top_groute_3 through ``flow/rcc_top/groute.tcl`` with the layer adjustment of 0.15. The stage rejected its
result at the setup floor of -50 ps, so no detailed route followed.

Figures
-------

Read from ``build/rcc_top/logs/groute.log`` and the stage's reports::

   result groute_before slow setup_slack_ps -1644.5
   result groute_before fast hold_slack_ps -189.2
   result groute cells 21264
   result groute slow setup_slack_ps -218.6
   result groute slow tns_ps -1322.6
   result groute fast hold_slack_ps -187.7
   Error: groute.tcl, 105 groute: setup slack -218.6 ps is below -50.0 ps, see groute_rejected.odb

``repair_design`` added 1,137 buffers on 389 nets (413 slew and 51 capacitance misses), and
``repair_timing`` took the worst slack from -755.7 to -111.4 ps on its own estimate; the incremental route
after it read -218.6 ps.

Diagnosis
---------

Two kinds of path remain (``build/rcc_top/reports/groute_setup.rpt``):

* The spill buffer's select, from ``u_spill_buffer.g_bank[0].u_stage.count[0]`` through the round-robin
  grant to ``write_low_data``, runs three times along the strips. Single wires on it take 257.2, 120.7 and
  102.1 ps, each driven by a large buffer into 30 to 35 fF: long runs on the resistive lower layers.
* Nets from the request table to the banks, such as ``u_reqtab/frag_data[55]`` to ``u_bank3``, arrive with
  611.8 ps of wire and a slew of 1.8 ns. The tree stage had marked every net between partitions
  ``dont_touch`` so that hold repair would stay off them, and that kept ``repair_design`` off them too.

Hold at the fast corner with both corners loaded is -187.7 ps between ``clk`` and ``clk_reg``, which the
crossing session judges alone. A session with the fast corner alone on ``groute_rejected.odb`` found the
top's input ports that feed the request table directly short of hold by up to 31.6 ps (``rsp_data``), 25.1
(``req_data``), 23.1 (``rsp_valid``) and 5.8 (``req_valid``): at the fast corner the top's registers, from
whose mean arrival the port budgets count, lead the request table's, and the ports sit on the request
table's west edge, where the top has no room for delay cells.

Fixes for the next run
----------------------

* ``groute.tcl`` takes the ``dont_touch`` mark off the nets between partitions, so that ``repair_design``
  and ``repair_timing`` may buffer them; hold repair still leaves their partition pins out, and the stage
  counts hold cells in the fan-in of those pins (which must stay none).
* Probes on the tree database compared the router's options before repair: ``-resistance_aware`` read
  -178.1 ps, against -1,644.5 ps without it, and ``-critical_nets_percentage 10`` changed nothing on top of
  it. In this OpenROAD (26Q2) the mode's incremental routing stops with GRT-0183 (heap underflow in 3D maze
  routing) on the first net that ``repair_design`` adds, so repair stays on the plain route and the
  finished netlist is routed anew in the resistance-aware mode for the guides.
* ``constraints/rcc_reqtab.sdc`` lets the request and response inputs take data that change 45 ps before
  the partition's mean clock arrival, so that the request table holds them itself.
