source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design cts
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
file mkdir $build/reports

# global route
# M1 carries only cell pins, so signals start on M2. The tree stays on M4 and above.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
pin_access
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_slack groute_before
report_corner_slack groute_before
# Extracted slews read up to 18% above the global-route estimate, so the slew limit gets that margin here.
repair_design -slew_margin 20 -cap_margin 10
repair_test_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
repair_hold_endpoints 10 -global_routing
set_dont_use {HB*xp67_ASAP7*}

# A long delay cell on an input with little setup budget breaks setup at the slow corner. Setup is repaired
# once more with the hold cells kept, so that such a cell is resized rather than removed.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_figures groute
report_hold_buffers groute
report_clock_tree groute
report_slack groute
report_corner_slack groute
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/groute_hold.rpt
write_guides $build/route.guide
save_design groute
