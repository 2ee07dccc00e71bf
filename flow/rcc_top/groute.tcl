source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design cts
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
file mkdir $build/reports

# nets between partitions
# The clock tree stage marked them, and repair leaves them alone, because boundary hold is closed inside the
# partitions.
set boundary_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    lappend boundary_nets $net
  }
}
puts "result groute boundary_nets [llength $boundary_nets]"
set boundary_pins {}
foreach net $boundary_nets {
  foreach iterm [$net getITerms] {
    dict set boundary_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
  }
}

# global route
# Partitions block M1 to M6, so the top crosses them on M7.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
pin_access
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_slack groute_before
report_corner_slack groute_before
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# With both corners loaded, hold between clk and clk_reg reads up to 250 ps worse at the fast corner than it
# is, so those paths are left out here and judged with the fast corner alone.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# Endpoints that repair_timing leaves get a delay cell in front, except at a partition pin between two
# partitions.
# Path ends die at the next timing update, so only their endpoints' names are kept.
set endpoints {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max 10] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      dict set endpoints [get_full_name $endpoint] 1
    }
  }
}
set count 0
foreach name [dict keys $endpoints] {
  if {[dict exists $boundary_pins $name]} continue
  set load [sta::find_pin $name]
  set setup [get_property $load slack_max]
  if {$setup ne "INF" && $setup < 60} continue
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -buffer_name hold_endpoint_groute_$count \
    -net_name hold_endpoint_groute_net_$count
  incr count
}
estimate_parasitics -global_routing
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk_reg]
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk]
puts "result groute hold_endpoint_cells $count"
set_dont_use {HB*xp67_ASAP7*}

# A long delay cell on an input with little setup budget breaks setup at the slow corner, so setup is
# repaired once more with the hold cells kept.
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
set added 0
foreach net $boundary_nets {
  foreach iterm [$net getITerms] {
    if {[string match hold* [[$iterm getInst] getName]]} {
      incr added
    }
  }
}
puts "result groute boundary_hold_buffers $added"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/groute_hold.rpt

# Detailed routing is only worth its time when setup is nearly met here, so a worse result is kept aside.
set setup_floor -50.0
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < $setup_floor} {
  write_db $build/groute_rejected.odb
  error [format "groute: setup slack %.1f ps is below %.1f ps, see groute_rejected.odb" $setup $setup_floor]
}
write_guides $build/route.guide
save_design groute
