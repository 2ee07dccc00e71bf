source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design eco_hold
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.15
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO* HB*xp67_ASAP7*}
file mkdir $build/reports
set handle [open $build/touched_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle

# global and detailed route
# Every net is routed globally again and every signal wire is taken off and routed along the new guides, as
# from the release's own global route stage. The wires are taken off and the released guides cleared
# first, since the global router leaves a net that has a wire, and the detailed router then routes only the
# nets that it has guides for. With only the touched nets' wires taken off, the detailed router stalled at 757 markers, and at 575
# to 581 when the edit session had routed incrementally.
set names [lsort -unique $names]
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "result eco_route nets_touched [llength $names] wires_removed $destroyed"
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
  }
}
global_route -congestion_report_file $build/reports/eco_route_congestion.rpt -verbose

# slew and load on the new global routes
# Routed again, a few long nets took other ways than in the release, and a trial left four pins up to
# 0.3486 ns against the 0.32 ns limit (wire8975/A). The margins are those of the release's own global route
# stage, on the same estimates. A start cell may change only to one of its own footprint, so none moves, and
# the new buffers are legalized with every other cell locked and routed globally with the rest.
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set cells_before [llength [$block getInsts]]
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20 -match_cell_footprint
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "result eco_route repair_cells [expr {[llength [$block getInsts]] - $cells_before}]"
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
  }
}
global_route -congestion_report_file $build/reports/eco_route_congestion_repair.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set handle [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "result eco_route drc $markers"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "result eco_route nets_unrouted $unrouted"
if {$unrouted} {
  error "eco route: $unrouted nets have no wire"
}
save_design eco
