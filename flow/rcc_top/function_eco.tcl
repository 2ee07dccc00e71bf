source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.15
file mkdir $build/reports
source $build/cones.tcl

# start state
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc idle_cells {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      dict set idle [$inst getName] 1
    }
  }
  return $idle
}
set idle_at_start [idle_cells]
puts "result eco idle_at_start [dict size $idle_at_start]"
# cells and nets of the new cones
# The added registers take the scan twin of the flop that synthesis gave them, as every register of the
# level did at the scan stage.
set created {}
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master_name kind
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_\w+$} $master_name -> drive]} {
      error "eco: register $name is a $master_name, which has no scan twin"
    }
    set master_name SDFHx${drive}_ASAP7_75t_L
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  dict set created $name [odb::dbInst_create $block $master $name]
}
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[string match layout:* $name]} {
    set name [string range $name 7 end]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

# changed registers take their new cones
foreach item $eco_redrive {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}
puts "result eco cells_created [dict size $created] nets_created [llength $eco_nets] registers_redriven [llength $eco_redrive]"

# sweep
# Gates of the old cones that now drive nothing go, with their input nets' loads, until none is left. Only
# logic and buffers are swept, never a register, a partition, a memory or a tap, and never a gate that drove
# nothing at the start.
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[dict exists $idle_at_start [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name] || [string match TAPCELL* $name]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "result eco cells_swept [llength $removed] nets_swept $removed_nets"
set handle [open $build/swept.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

# placement of the new cells
# Each new cell starts at the mean of the cells it connects to, new ones included, and the means are
# taken again until they settle. The legalizer then moves only new cells, since every other one is locked.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
# The register block's registers bound the places, widened by 10 um, so the new cells stay beside it.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_axil_slave.* [$inst getName]] || [string match u_register_file.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  error "eco: no register block cells"
}
set margin [expr {10 * $dbu}]
set block_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts [format "result eco register_block_um %.1f %.1f %.1f %.1f" {*}[lmap value $block_box {expr {double($value) / $dbu}}]]
set centre [list [expr {([lindex $block_box 0] + [lindex $block_box 2]) / 2}] [expr {([lindex $block_box 1] + [lindex $block_box 3]) / 2}]]
set position {}
dict for {name inst} $created {
  dict set position $name $centre
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $created {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $position $other_name]} {
        lassign [dict get $position $other_name] x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# Cells whose neighbours lie outside the box met at its edge, 943 of the first detailed route's 2,285
# markers lay in that column, so the targets that share a 2 um bin are spread over a square around it, 1 um
# apart, and each new cell keeps two sites free on either side while it is legalized.
set core [$block getCoreArea]
set bins {}
dict for {name inst} $created {
  lassign [dict get $position $name] x y
  set x [expr {min(max($x, [lindex $block_box 0]), [lindex $block_box 2])}]
  set y [expr {min(max($y, [lindex $block_box 1]), [lindex $block_box 3])}]
  dict lappend bins [list [expr {int($x / (2 * $dbu))}] [expr {int($y / (2 * $dbu))}]] $name
  dict set position $name [list $x $y]
}
dict for {bin names} $bins {
  set side [expr {int(ceil(sqrt([llength $names])))}]
  set index 0
  foreach name $names {
    lassign [dict get $position $name] x y
    set x [expr {$x + ($index % $side - $side / 2) * $dbu}]
    set y [expr {$y + ($index / $side - $side / 2) * $dbu}]
    set x [expr {min(max($x, [lindex $block_box 0]), [lindex $block_box 2])}]
    set y [expr {min(max($y, [lindex $block_box 1]), [lindex $block_box 3])}]
    dict set position $name [list $x $y]
    incr index
  }
}
set_placement_padding -instances [lmap name [dict keys $created] {sta::find_instance $name}] -left 2 -right 2
dict for {name inst} $created {
  lassign [dict get $position $name] x y
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Where a signal that a new cell reads is buffered in the start design, the cell reads it from the copy
# whose driver lies nearest, so a new load does not extend a net across the die.
proc signal_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name] && ![string match HB* $master_name]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [dict exists $::start_nets [$output getName]]} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  return $copies
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
set reattached 0
dict for {name inst} $created {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $start_nets [$net getName]]} continue
    set best $net
    set best_distance {}
    foreach copy [signal_copies $net] {
      set location [driver_location $copy]
      if {![llength $location]} continue
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $best
      incr reattached
    }
  }
}
puts "result eco loads_moved_to_nearer_copies $reattached"

# clock of the added registers, from the nearest leaf of the tree among those that clock registers of the
# same clock
set clock_leaves {}
foreach item $eco_clock_nets {
  lassign $item name nets
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no clock net $net_name"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  [$inst findITerm CLK] connect $best
  touch $best
  dict set clock_leaves [$best getName] 1
  puts [format "result eco clock %s %s %.1f" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# scan
# The added registers join the core clock's chain where it passes nearest to them, between two of its
# registers, in order of x, and take the scan enable of the register that follows them.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
set chain_port [lindex $scan_ports 0]
set links {}
set net [[$block findBTerm "scan_in\[$chain_port\]"] getNet]
while 1 {
  set loads [chain_loads $net]
  if {![llength $loads]} break
  if {[llength $loads] > 1} {
    error "eco: chain $chain_port branches at [$net getName]"
  }
  set next [[lindex $loads 0] getInst]
  lappend links [list [lindex $loads 0] $next]
  set net [[$next findITerm QN] getNet]
}
if {![llength $links]} {
  error "eco: chain $chain_port has no register"
}
set sum_x 0
set sum_y 0
foreach name $eco_added_registers {
  lassign [[$block findInst $name] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set mean [list [expr {$sum_x / [llength $eco_added_registers]}] [expr {$sum_y / [llength $eco_added_registers]}]]
set best {}
set best_distance {}
foreach link [lrange $links 1 end] {
  lassign [[lindex $link 1] getLocation] x y
  set distance [expr {abs($x - [lindex $mean 0]) + abs($y - [lindex $mean 1])}]
  if {$best eq "" || $distance < $best_distance} {
    set best $link
    set best_distance $distance
  }
}
lassign $best scan_input following
set net [$scan_input getNet]
set enable [[$following findITerm SE] getNet]
touch $net
touch $enable
$scan_input disconnect
set order {}
foreach name $eco_added_registers {
  set inst [$block findInst $name]
  lappend order [list $inst [lindex [$inst getLocation] 0]]
}
foreach item [lsort -integer -index 1 $order] {
  set inst [lindex $item 0]
  [$inst findITerm SI] connect $net
  [$inst findITerm SE] connect $enable
  set net [[$inst findITerm QN] getNet]
  touch $net
}
$scan_input connect $net
puts [format "result eco chain %d registers %d added %d before %s %.1f" $chain_port [llength $links] [llength $order] \
  [$following getName] [expr {double($best_distance) / $dbu}]]

# slew and load of the touched nets
# Synthesis left the new cones without buffering, so the touched nets are repaired with the margins of the
# release's own repair stage. Every other net is held, and a cell may only change to one of its own
# footprint, so no start cell moves. A held cell would also refuse buffers in front of its inputs.
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $created [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint
detailed_placement
check_placement -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [dict exists $created [$inst getName]]} continue
  puts "result eco repair_cell [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# restore
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# hold at the new and changed registers
# The margin of the release's own register hold repair, 10 ps, with a delay cell at the endpoint while its
# setup stays over 60 ps. Paths between clk and clk_reg are left to the route session, which sees the fast
# corner alone, since with both corners loaded their hold reads up to 250 ps worse than it is.
set endpoint_names {}
foreach name [concat $eco_added_registers [lmap item $eco_redrive {lindex $item 0}]] {
  lappend endpoint_names "$name/D"
}
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_L}
set eco_hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set loads {}
  foreach corner $corners {
    foreach clock {clk clk_reg} {
      foreach path [find_timing_paths -path_delay min -corner $corner -from [get_clocks $clock] \
          -to [lmap name $endpoint_names {sta::find_pin $name}] -group_path_count 100 -endpoint_path_count 1 -slack_max 10] {
        set endpoint [get_property $path endpoint]
        if {[get_full_name [get_property $path endpoint_clock]] ne $clock} continue
        dict set loads [get_full_name $endpoint] $endpoint
      }
    }
  }
  set count 0
  dict for {name load} $loads {
    if {[get_property $load slack_max] < 60} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -buffer_name eco_function_hold_$eco_hold_cells \
      -net_name eco_function_hold_net_$eco_hold_cells
    incr eco_hold_cells
    incr count
  }
  if {!$count} break
  estimate_parasitics -placement
}
set_dont_use {HB*xp67_ASAP7*}
puts "result eco hold_cells $eco_hold_cells"
foreach inst [$block getInsts] {
  if {[string match eco_function_hold_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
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



# figures against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    puts "result eco resized $name $master [[$inst getMaster] getName]"
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
puts "result eco cells_moved $moved cells_resized $resized"
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set handle [open $build/added_cells.txt w]
puts $handle [join [lsort $added] "\n"]
close $handle
puts "result eco cells_added [llength $added]"

# the start cells that the frozen check must let go: the swept gates, and the added registers as new sinks
# of the tree, by the names that sign-off prints
set handle [open $build/frozen_except.txt w]
puts $handle [join [lsort [concat [lmap name $removed {string map {\\ ""} $name}] \
  [lmap name $eco_added_registers {string map {\\ ""} $name}]]] "\n"]
close $handle
set handle [open $build/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "result eco nets_touched [dict size $touched]"

# timing on estimated wires
estimate_parasitics -placement
report_corner_slack eco_edit
set endpoints {}
foreach name [concat $eco_added_registers [lmap item $eco_redrive {lindex $item 0}]] {
  lappend endpoints [sta::find_pin "$name/D"]
}
foreach corner $corners {
  foreach delay {max min} figure {setup hold} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -to $endpoints -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "result eco_edit %s eco_%s_ps %.1f" $corner $figure $worst]
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 3
write_db $build/eco_edit.odb
