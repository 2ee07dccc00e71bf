source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design route
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.15
file mkdir $build/reports

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
report_slack eco_before
report_corner_slack eco_before

# cells that stay put
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# clock leaf drivers
# A leaf buffer that the tree left far from its registers gives them a slow edge (61.4 ps at TT in the
# column gap, against 60), so it moves to the middle of its loads.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] == 0 || [[$driver getMaster] isBlock]} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$driver getLocation] dx dy
  if {abs($dx - $cx) + abs($dy - $cy) > 25000} {
    $driver setPlacementStatus PLACED
    $driver setLocation $cx $cy
    incr moved
  }
}
puts "result eco moved_clock_drivers $moved"

# slew, load and setup on the extracted wires
# Hold is left alone: the top's hold between clk and clk_reg is judged with the fast corner alone, and the
# paths into partition pins hold inside the partitions.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal
report_corner_slack eco_repair

# a resized cell may have grown into its neighbour, so it is freed to move like a new one
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]} continue
  incr changed
}
puts "result eco changed_cells $changed"

# route again
# The incremental global route keeps the guides of untouched nets. The detailed router cannot take its own
# wires back in a new session, so every signal wire is taken off and routed again along the guides.
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set handle [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "result eco drc $markers"
save_design eco
