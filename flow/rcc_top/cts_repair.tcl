source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design cts_tree
set block [ord::get_db_block]
# Cells that the tree left without loads are destroyed before the first estimate of parasitics, since
# remove_buffers stopped on the estimate of their nets (EST-0104) when they went after it.
remove_dangling_cells

# The repairs after the tree run in a session of their own. In the tree's session, the cells that the tree
# left without loads are destroyed after many edits of the clock nets, and the next repair_design crashed
# there on a stale pin (findFlatDbNet), while the same steps on the saved tree database ran clean.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set clock_net [[$block findBTerm clk] getNet]

# timing names carry no escapes
proc iterm_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# nets between partitions
# Boundary hold is closed inside the partitions, so a net on a path from one partition's output to another's
# input is kept from repair. So is a net between a port buffer and a partition pin, since the partition
# buffers that pin inside. Such paths hold only repeaters.
proc repeater_path {net} {
  global partitions
  set path [list $net]
  set front [list $net]
  set ends {}
  while {[llength $front]} {
    set next {}
    foreach current $front {
      if {[llength [$current getBTerms]] && $current ne $net} {
        lappend ends port
      }
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master getName] in $partitions} {
          lappend ends partition
        } elseif {[regexp {^(BUF|INV)x} [$master getName]]} {
          set output [[[$load getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
            lappend path $output
          }
        } else {
          lappend ends logic
        }
      }
    }
    set front $next
  }
  return [list $path $ends]
}
set boundary_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [repeater_path $net] path ends
    if {"partition" in $ends || "port" in $ends} {
      lappend boundary_nets {*}$path
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq $clock_net || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
  lassign [repeater_path $net] path ends
  if {"partition" in $ends && "logic" ni $ends} {
    lappend boundary_nets {*}$path
  }
}
set boundary_nets [lsort -unique $boundary_nets]
foreach net $boundary_nets {
  $net setDoNotTouch 1
}
proc boundary_input_pins {nets} {
  global partitions
  set names {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $partitions} {
        lappend names [iterm_name $iterm]
      }
    }
  }
  return [get_pins $names]
}
puts "result cts boundary_nets [llength $boundary_nets]"

proc report_boundary_hold {stage} {
  global corners partitions
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend names [$inst getName]
    }
  }
  set cells [get_cells $names]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set inputs [get_pins -of_objects $cells -filter "direction == input"]
  foreach corner $corners {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -through $outputs -to $inputs -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts "result $stage $corner boundary_hold_slack_ps $slack"
    set path [lindex [find_timing_paths -path_delay min -corner $corner -from [all_inputs] -to $inputs -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    puts "result $stage $corner port_to_partition_hold_slack_ps $slack"
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree cts_tree
report_corner_slack cts_tree
report_boundary_hold cts_tree

# repair at both corners
# second output buffers
# The placement stage buffers every output port, also those that the fences session had already buffered
# at a partition pin, so that second buffer is taken out again. The resizer must not run before the cells
# that the tree left without loads are destroyed, or its next repair_design crashes on their pins.
set second_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [string match port_buffer_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach source [$input getITerms] {
      if {[$source isOutputSignal] && [string match port_buffer_* [[$source getInst] getName]]} {
        lappend second_buffers [$inst getName]
      }
    }
  }
}
if {[llength $second_buffers]} {
  remove_buffers {*}$second_buffers
}
puts "result cts second_output_buffers [llength $second_buffers]"
estimate_parasitics -placement
repair_test_nets
repair_timing -setup -repair_tns 100
# The weak cells stay barred elsewhere, but the LVT delay cells are freed for hold.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold between clk and clk_reg is repaired in a session with the fast corner alone (crossing_hold.tcl). With
# both corners loaded, clk_reg takes the slow corner's latency up to its gate at the fast corner too, and the
# misses seen here are up to 250 ps larger than they are.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Partition pins on the boundary nets are left out in the same way, since their nets take no cell.
set boundary_pins [boundary_input_pins $boundary_nets]
set_false_path -hold -to $boundary_pins
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
repair_hold_endpoints 10 -placement
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk_reg]
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk]
unset_path_exceptions -hold -to $boundary_pins
set_dont_use {HB*xp67_ASAP7*}

detailed_placement
check_placement -verbose
optimize_mirroring

# hold buffers between partitions, which must stay none
set added 0
foreach net $boundary_nets {
  foreach iterm [$net getITerms] {
    if {[string match hold* [[$iterm getInst] getName]]} {
      incr added
    }
  }
}
puts "result cts boundary_hold_buffers $added"

estimate_parasitics -placement
report_figures cts
report_hold_buffers cts
report_slack cts
report_corner_slack cts
report_boundary_hold cts
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/cts_hold.rpt
save_design cts
