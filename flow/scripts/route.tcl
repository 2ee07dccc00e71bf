source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design groute
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
file mkdir $build/reports

# antennas
# The technology LEF has no antenna rules, so this check finds nothing, and it runs to show that.
check_antennas -report_file $build/reports/route_antennas.rpt

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt

set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "result route drc $markers"
save_design route
