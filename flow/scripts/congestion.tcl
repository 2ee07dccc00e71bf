source flow/scripts/open.tcl
open_design placed

# global route on the placed level only to read its overflow; nothing is saved
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
file mkdir $build/reports
global_route -congestion_report_file $build/reports/placed_congestion.rpt -allow_congestion -verbose
