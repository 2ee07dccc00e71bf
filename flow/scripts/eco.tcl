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
# The extraction is read back for each corner, and the constraints after it, since the port budgets count
# from the mean clock arrival on the extracted wires (as in final).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
report_slack eco_before
report_corner_slack eco_before

# repair
# Cells that stay put are locked, so that legalisation moves only new and resized ones.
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
remove_dangling_cells

# A delay cell on a path with less than 15 ps of setup slack is made lighter (HB4 to HB3 ... to a plain
# buffer) while the hold slack through it stays 10 ps or more. Path ends die at the next timing update, so
# their cells are named first.
set lighter {
  HB4xp67_ASAP7_75t_L {HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  HB3xp67_ASAP7_75t_L {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  HB2xp67_ASAP7_75t_L {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  HB1xp67_ASAP7_75t_L {BUFx2_ASAP7_75t_L}
}
set lightened 0
for {set round 0} {$round < 3} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -slack_max 15] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set master [[[$pin instance] cell] name]
      if {[dict exists $lighter $master]} {
        dict set cells [get_full_name [$pin instance]] $master
      }
    }
    lappend misses [get_full_name [get_property $path endpoint]] [lsort -stride 2 -index 1 -decreasing $cells]
  }
  set count 0
  foreach {endpoint cells} $misses {
    foreach name [dict keys $cells] {
      set slack [get_property [sta::find_pin $endpoint] slack_max]
      if {$slack >= 15} break
      set inst [$block findInst $name]
      set original [[$inst getMaster] getName]
      set best $original
      foreach candidate [dict get $lighter $original] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set setup [get_property [sta::find_pin $endpoint] slack_max]
        if {[get_property [sta::find_pin $name/Y] slack_min] < 10 || $setup <= $slack} break
        set best $candidate
        if {$setup >= 15} break
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $original} {
        incr count
      }
    }
  }
  incr lightened $count
  if {!$count} break
}
puts "result eco lightened_delay_cells $lightened"

# Resizing needs the router's incremental mode, or its callbacks crash (addDirtyNet). Buffer removal
# estimates its wires from a global route, which this session has not got, and crashes
# (getPinGridPositions), so repair only resizes and adds.
# The resizer can fail to rebuild a net from the stored global route (RSZ-0074 on bank_route_6), so a failed
# repair leaves the lighter delay cells in place and goes on.
# Slew and load are repaired first with a margin, since the extracted wires can leave a pin just over its
# limit (0.3201 ns against 0.32 at FF in bank_route_7).
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  puts "result eco repair_design_failed [string map {\n " "} $message]"
}
# Routing the repaired nets again cost the bank at 54% 11.3 ps (+10.0 ps in this session, -1.3 ps at the
# final stage), so setup is repaired with a margin of 20 ps.
if {[sta::worst_slack -max] < 20} {
  if {[catch {repair_timing -setup -repair_tns 100 -setup_margin 20 -skip_buffer_removal} message]} {
    puts "result eco repair_timing_failed [string map {\n " "} $message]"
  }
}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Sign-off's 5% derate read hold 1.4 ps worse than this session on the bank's fill inputs (bank_route_7),
# so endpoints within 5 ps get a delay cell.
repair_hold_endpoints 5 ""

# An endpoint left within the margin because its load had too little setup slack for one more delay cell
# gets the delay cell already on its path one size larger, while setup at that endpoint keeps 20 ps. The
# bank's reset and credit input registers, clocked 37 ps after the mean, stayed 1.7 ps short at FF without it.
set heavier {
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set shorts {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
    if {[get_property [get_property $path endpoint] is_port]} continue
    set cell ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      if {[dict exists $heavier [[[$pin instance] cell] name]]} {
        set cell [get_full_name [$pin instance]]
      }
    }
    if {$cell ne ""} {
      lappend shorts [get_full_name [get_property $path endpoint]] $cell
    }
  }
  set count 0
  foreach {endpoint name} $shorts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set original [[$inst getMaster] getName]
    set hold [get_property [sta::find_pin $endpoint] slack_min]
    if {$hold >= 5} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $heavier $original]]
    if {[get_property [sta::find_pin $endpoint] slack_max] < 20 || [get_property [sta::find_pin $endpoint] slack_min] <= $hold} {
      $inst swapMaster [[ord::get_db] findMaster $original]
    } else {
      incr count
    }
  }
  incr upsized $count
  if {!$count} break
}
puts "result eco upsized_delay_cells $upsized"
set_dont_use {HB*xp67_ASAP7*}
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

# route again
# The global route stored in the database is kept, and the incremental global router updates it for the nets
# of cells that are new, resized, moved or reconnected. The detailed router cannot keep the wires of the
# other nets: read back in a new session they show some 480000 violations in its first iteration, even with
# their guides cleared, then checkConnectivity breaks on untouched nets and it crashes. So every signal wire
# is taken off and routed again along the kept guides.
set changed 0
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open [$net getName] $net
    }
  }
}
puts "result eco changed_cells $changed"
puts "result eco changed_nets [dict size $open]"
dict for {name net} $open {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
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
if {$markers} {
  error "eco: detailed routing left $markers DRC markers"
}
save_design eco
