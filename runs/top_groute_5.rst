top_groute_5
============

The top on the tree database of top_groute_3 with the two fixes of top_groute_4: the nets between
partitions free for ``repair_design`` and ``repair_timing``, and a last global route of the repaired
netlist in the router's resistance-aware mode for the guides.

Figures
-------

Read from ``build/rcc_top/logs/groute.log``::

   result groute_before slow setup_slack_ps -1644.5
   repair_design: 637 slew and 51 capacitance misses, 1,243 buffers on 491 nets
   repair_timing: -456.7 ps to -103.6 ps on the plain route (u_spill_buffer.write_low_data)
   result groute slow insertion_mean_ps 520.5
   result groute slow setup_slack_ps -678.9
   result groute fast setup_slack_ps -485.9
   result groute fast hold_slack_ps -185.1
   Error: groute.tcl, 106 invalid command name "all_fanin"

Freeing the nets between partitions let ``repair_design`` buffer them (491 nets against 389), and repair
ended at -103.6 ps on its own estimate, with only the spill buffer's select path left.

The resistance-aware route of the repaired netlist needed 21 extra iterations to clear its overflow, where
the plain route had needed 13, and its result read -678.9 ps at SS and -485.9 ps at FF. That route also
moved the clock nets (mean insertion 520.5 ps against 562.5 ps on the plain route). The count of hold cells
between partitions then stopped the stage on a command that OpenSTA does not have (``all_fanin``), before
the reports and the database were written, so the paths of this route were not read.

Result
------

The resistance-aware route is taken out again: on a netlist repaired on the plain route it made timing
worse, and its incremental mode cannot carry the repair itself. The count now uses ``get_fanin``, which was
tried on ``groute_rejected.odb`` of top_groute_4 (1,006 cells in the fan-in of the bank and request-table
inputs, no hold cell). The setup floor of the stage stands at -250 ps for this first pass, so that the top
reaches GDS and sign-off with the spill buffer's select path as a known miss.
