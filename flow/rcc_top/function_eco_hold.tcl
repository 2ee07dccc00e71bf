source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design eco_edit
set block [ord::get_db_block]
if {$corners ne "fast"} {
  error "eco hold: run with VIEW_CORNER=fast, so that clk_reg takes the fast latency up to its gate"
}
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.15
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
file mkdir $build/reports
source $build/cones.tcl
set handle [open $build/touched_nets.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle

# hold between clk and clk_reg at the new and changed registers
# Judged on estimated wires at the fast corner alone, with the margin of the release's own crossing hold
# repair, 10 ps. Setup at the slow corner is judged at sign-off.
estimate_parasitics -placement
set endpoints [lmap name [concat $eco_added_registers [lmap item $eco_redrive {lindex $item 0}]] {sta::find_pin "$name/D"}]
proc crossing_hold {endpoints} {
  set worst {}
  foreach {from to} {clk clk_reg clk_reg clk} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to $endpoints -group_path_count 100 \
        -endpoint_path_count 1] {
      if {[get_full_name [get_property $path endpoint_clock]] ne $to} continue
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
puts "result eco_hold_before fast eco_crossing_hold_ps [crossing_hold $endpoints]"
unset_dont_use {HB1xp67_ASAP7_75t_L}
set hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set loads {}
  foreach {from to} {clk clk_reg clk_reg clk} {
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to $endpoints -group_path_count 100 \
        -endpoint_path_count 1 -slack_max 10] {
      if {[get_full_name [get_property $path endpoint_clock]] ne $to} continue
      set endpoint [get_property $path endpoint]
      dict set loads [get_full_name $endpoint] $endpoint
    }
  }
  if {![dict size $loads]} break
  dict for {name load} $loads {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -buffer_name eco_crossing_hold_$hold_cells \
      -net_name eco_crossing_hold_net_$hold_cells
    incr hold_cells
  }
  estimate_parasitics -placement
}
set_dont_use {HB*xp67_ASAP7*}
puts "result eco_hold hold_cells $hold_cells"
foreach inst [$block getInsts] {
  if {[string match eco_crossing_hold_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      lappend names [[$iterm getNet] getName]
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
puts "result eco_hold fast eco_crossing_hold_ps [crossing_hold $endpoints]"
set handle [open $build/touched_nets.txt w]
puts $handle [join [lsort -unique $names] "\n"]
close $handle
save_design eco_hold
