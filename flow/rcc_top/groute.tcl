source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design cts
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
file mkdir $build/reports

# nets between partitions
# The clock tree stage marked them, because boundary hold is closed inside the partitions. On the routed
# wires some of them run round the partitions (one from the request table to u_bank3 read 611.8 ps and a slew
# of 1.8 ns in top_groute_4), so the mark is taken off and repair may buffer them for slew and setup; hold
# repair still leaves their partition pins out.
set boundary_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    lappend boundary_nets $net
  }
}
puts "result groute boundary_nets [llength $boundary_nets]"
foreach net $boundary_nets {
  $net setDoNotTouch 0
}
set boundary_names {}
foreach net $boundary_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend boundary_names [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# global route
# Partitions block M1 to M6, so the top crosses them on M7.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# At 0.25 the route ended with 314 overflows after 50 extra iterations, all in the channel between the bank
# rows where it meets the column gap and near the east ends of the banks, one or two tracks over a capacity
# of about 24 (top_groute_3). The top's horizontal layers run only in strips and channels, so less is held
# back for the detailed router.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.15
pin_access
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# repair on global-route parasitics
# The constraints are read again on the routed wires, so that the port budgets count from the register
# nearest the mean arrival of this tree rather than of the unwired one that open_design read them on.
estimate_parasitics -global_routing
read_sdc constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_slack groute_before
report_corner_slack groute_before
# Detailed routing ran the broadcast nets from the request table to the banks longer than their global
# route, and a BUFx4 was left driving 97 fF over 430 ps of wire (top_route_1). Repeaters every 120 um at
# most, and margins on slew and load, leave room for that.
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt

# The repeaters' own nets had no route yet, so repair estimated them on a straight line. Where that line
# crosses a partition the router goes round it, and test_mode's repeaters across u_bank1 and u_bank3 then
# drove 0.3196 ns at the routed layout (top_route_3). Repair runs again on the routes of those nets, with
# the same margins, so that the repeaters it adds sit where the route runs, in the strips and channels.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -digits 3
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design2.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -digits 3

estimate_parasitics -global_routing
# Setup was 99 ps worse after detailed routing than here in top_route_1, so repair keeps a margin.
repair_timing -setup -setup_margin 30 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# With both corners loaded, hold between clk and clk_reg reads up to 250 ps worse at the fast corner than it
# is, so those paths are left out here and judged with the fast corner alone.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Partition pins on the boundary nets are left out in the same way, since their nets take no cell.
set_false_path -hold -to [get_pins $boundary_names]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

repair_hold_endpoints 10 -global_routing
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk_reg]
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk]
unset_path_exceptions -hold -to [get_pins $boundary_names]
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
# hold cells between partitions, which must stay none: repair may have split a boundary net, so the cells
# are counted in the fan-in of the partition pins back to the partition outputs and ports
set added 0
foreach cell [get_cells -quiet [get_fanin -to [get_pins $boundary_names] -only_cells -flat]] {
  if {[string match hold* [get_full_name $cell]]} {
    incr added
  }
}
puts "result groute boundary_hold_buffers $added"
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/groute_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/groute_hold.rpt

# Detailed routing is only worth its time when setup is nearly met here, so a worse result is kept aside.
# The floor stands at -250 ps for this first pass, which is taken to GDS and sign-off with the spill
# buffer's select path known to miss (top_groute_4, top_groute_5).
set setup_floor -250.0
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < $setup_floor} {
  write_db $build/groute_rejected.odb
  error [format "groute: setup slack %.1f ps is below %.1f ps, see groute_rejected.odb" $setup $setup_floor]
}
write_guides $build/route.guide
save_design groute
