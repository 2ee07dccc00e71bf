source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design route
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
file mkdir $build/reports

# timing on the routed wires
# The extraction is read back for each corner, since the session's own annotation reads wrong at the fast
# corner (hold 16 ps off from final).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
report_slack eco_before
report_corner_slack eco_before

# repair
# Cells that stay put are locked, so that legalisation moves only new and resized ones. Setup is repaired
# only where the extracted timing misses, and hold by delay cells in front of the endpoints that miss.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
remove_dangling_cells
# Resizing needs the router's incremental mode, or its callbacks crash (addDirtyNet). Buffer removal
# estimates its wires from a global route, which this session has not got, and crashes
# (getPinGridPositions), so repair only resizes and adds.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_hold_endpoints 10 ""
set_dont_use {HB*xp67_ASAP7*}
# a resized cell may have grown into its neighbour, so it is freed to move like a new one
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
}
puts "result eco changed_cells $changed"

# route again
# The detailed router cannot read its own routed wires back in a new session (checkConnectivity breaks on
# nets that were never touched), so every signal wire is taken off and the changed design is routed anew.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
pin_access
global_route -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set handle [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "result eco drc $markers"
save_design eco
