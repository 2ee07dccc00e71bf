source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
if {$corners ne "fast"} {
  error "crossing_hold: run with VIEW_CORNER=fast, so that clk_reg takes the fast latency up to its gate"
}
open_design cts
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
estimate_parasitics -placement

# The constraints are read again on the estimated wires. Read without them, the port budgets count from the
# register nearest the mean arrival of an unwired tree, which was 50 ps from the mean at SS.
read_sdc constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_crossing_hold {stage} {
  foreach {from to} {clk clk_reg clk_reg clk} {
    set path [lindex [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts "result $stage fast hold_${from}_to_${to}_ps $slack"
  }
}
report_crossing_hold crossing_before
report_corner_slack crossing_before

# hold at the fast corner
# The other paths were repaired with both corners loaded and keep their margin, so only paths between the
# two clocks change here. Their setup at the slow corner is checked again after global routing.
# Hold within each clock is left out while repairing, since this session sees no slow-corner setup and a
# delay cell on a port path (spill_ready) cost 145 ps of it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_reg]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use {HB*xp67_ASAP7*}
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_reg]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_crossing_hold crossing
report_corner_slack crossing
report_hold_buffers crossing
save_design cts
