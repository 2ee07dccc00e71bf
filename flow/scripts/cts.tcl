source flow/scripts/open.tcl
source flow/scripts/backend.tcl
open_design placed
set block [ord::get_db_block]
remove_dangling_cells

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 to M6, which M5 represents.
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The builder would put the memories on a macro tree of their own, clocked apart from the registers around
# them. They are taken off the clock net here and joined to the nearest register leaf after the tree.
set memory_pins {}
foreach iterm [memory_clock_pins] {
  lappend memory_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "result cts memory_clock_pins [llength $memory_pins]"

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# memory clock pins on the register tree
# Each memory gets a buffer of its own beside its clock pins, fed from the net that feeds an ungated leaf
# buffer near it. Only leaves of the ungated tree qualify, since a leaf behind a clock gate would gate the
# memory with that gate's enable. Among the leaves within reach, the one whose input arrives nearest the
# median of all leaf inputs wins, so that the memory is clocked at the level of the registers and not
# behind one of the latest leaves.
proc ungated_leaf {inst clock_net} {
  while {1} {
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    if {[$input getName] eq [$clock_net getName]} {
      return 1
    }
    set driver {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach load [$output getITerms] {
    if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [ungated_leaf $inst [lindex $memory_pins 0 1]]} {
    lassign [$inst getLocation] x y
    set arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    lappend leaves [list [[$inst findITerm A] getNet] $x $y $arrival]
  }
}
puts "result cts ungated_leaves [llength $leaves]"
set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 3}]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "result cts leaf_input_median_ps [format %.1f $median]"

set memories {}
foreach pair $memory_pins {
  lassign $pair iterm net
  dict lappend memories [[$iterm getInst] getName] $iterm
}
# A memory clock pin loads 25 fF, as much as forty registers, so its buffer is the tree's largest. Its
# current is the largest of any cell, so it stands under the nearest vertical supply strap, where the rails
# have the shortest way up to the grid. A strap within 2 um of a macro is passed over, since the rows stop
# at the macro's halo and the strap there meets no rail.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    if {[$wire getDY] > [$wire getDX]} {
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
}
puts "result cts vertical_supply_straps [llength $straps]"
# Reach is 40 um, and each um beyond the nearest leaf counts as 0.5 ps.
set memory_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set index 0
dict for {name iterms} $memories {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set nearest 1e18
  foreach leaf $leaves {
    lassign $leaf parent leaf_x leaf_y arrival
    set nearest [expr {min($nearest, (abs($leaf_x - $x) + abs($leaf_y - $y)) / double($units))}]
  }
  set best {}
  set best_score 1e18
  set best_arrival 0
  foreach leaf $leaves {
    lassign $leaf parent leaf_x leaf_y arrival
    set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($units)}]
    if {$distance > max(40.0, $nearest)} continue
    set score [expr {abs($arrival - $median) + 0.5 * ($distance - $nearest)}]
    if {$score < $best_score} {
      set best_score $score
      set best $parent
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "cts: no ungated register leaf for $name"
  }
  set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set strap_x $x
  foreach strap $straps {
    set covered 0
    set clearance [expr {2 * $units}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$strap >= [$box xMin] - $clearance && $strap <= [$box xMax] + $clearance && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
      }
    }
    if {$covered} continue
    if {$strap_x == $x || abs($strap - $x) < abs($strap_x - $x)} {
      set strap_x $strap
    }
  }
  if {abs($strap_x - $x) > 6.0 * $units} {
    set strap_x $x
  }
  set buffer_width [$memory_buffer getWidth]
  $buffer setLocation [expr {int($strap_x - $buffer_width / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s through clkbuf_memory_%d, feed %.1f ps" $name [$best getName] $index $best_arrival]
  incr index
}
restitch_chains $scan_ports
global_connect
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree cts_tree
report_corner_slack cts_tree

# repair at both corners
# Hold gets 10 ps of margin, since hold inside a partition reads 4 to 6 ps worse in flat timing at the top.
repair_test_nets
repair_timing -setup -repair_tns 100 -setup_margin 10
# The weak cells stay barred elsewhere, but the LVT delay cells are freed for hold, since one of them takes
# the delay of three buffers and the input budgets alone need thousands of hold fixes.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_hold_nets 10 -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
repair_hold_endpoints 10 -placement
set_dont_use {HB*xp67_ASAP7*}

detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_figures cts
report_hold_buffers cts
report_clock_tree cts
report_slack cts
report_corner_slack cts
file mkdir $build/reports
report_clock_skew > $build/reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/cts_hold.rpt
save_design cts
