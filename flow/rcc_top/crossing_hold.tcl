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
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use {HB*xp67_ASAP7*}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_crossing_hold crossing
report_corner_slack crossing
report_hold_buffers crossing
save_design cts
