source flow/scripts/open.tcl
source flow/scripts/backend.tcl
open_design placed
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# new clock buffer at a point, fed from a net, driving a net of its own
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# delay stages are BUFx4 cells in a chain in front of a buffer's input
proc delay_stages {driver} {
  set count 0
  set inst $driver
  while {1} {
    set source [net_driver [[$inst findITerm A] getNet]]
    if {$source eq "" || ![string match htree_delay_* [$source getName]]} {
      return $count
    }
    incr count
    set inst $source
  }
}

proc set_delay {driver count} {
  global delay_serial
  set input [$driver findITerm A]
  set present [delay_stages $driver]
  while {$present > $count} {
    set output [$input getNet]
    set stage [net_driver $output]
    set upstream [[$stage findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    $input connect $upstream
    incr present -1
  }
  lassign [$driver getLocation] x y
  while {$present < $count} {
    incr delay_serial
    set net [clock_buffer htree_delay_$delay_serial BUFx4_ASAP7_75t_L [um $x] [um $y] [$input getNet]]
    $input disconnect
    $input connect $net
    incr present
  }
}
set delay_serial 0

# mean clock arrival at a list of pins
proc arrival_ps {pins corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [[timing_pin $pin] vertices] 0] rise 1]
    dict for {clock times_by_corner} $arrivals {
      if {[dict exists $times_by_corner $corner]} {
        lappend times [sta::time_sta_ui [dict get $times_by_corner $corner]]
      }
    }
  }
  if {![llength $times]} {
    error "cts: no clock arrival at [lindex $pins 0]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# timing names carry no escapes
proc iterm_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc timing_pin {name} {
  global register_pins
  if {[dict exists $register_pins $name]} {
    return [dict get $register_pins $name]
  }
  return [sta::find_pin $name]
}

# floorplan by query
# The H-tree follows the channels: the row channel between the lower (MX) and upper (R0) bank rows, the gap
# between the bank columns, and the north, south and east strips.
set clock_net [[$block findBTerm clk] getNet]
set banks {}
set reqtab {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rcc_bank {lappend banks $inst}
    rcc_reqtab {set reqtab $inst}
  }
}
if {[llength $banks] != 4 || $reqtab eq ""} {
  error "cts: expected four banks and a request table"
}
set lower_top 0
set upper_bottom 1e9
set east_edge 0
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "MX"} {
    set lower_top [expr {max($lower_top, [um [$box yMax]])}]
    set lower_bottom [um [$box yMin]]
  } else {
    set upper_bottom [expr {min($upper_bottom, [um [$box yMin]])}]
    set upper_top [um [$box yMax]]
  }
  set east_edge [expr {max($east_edge, [um [$box xMax]])}]
}
set columns [lsort -real -index 1 [lmap bank $banks {list $bank [um [[$bank getBBox] xMin]]}]]
set west_column [lmap pair [lrange $columns 0 1] {lindex $pair 0}]
set east_column [lmap pair [lrange $columns 2 3] {lindex $pair 0}]
set gap_west [um [[[lindex $west_column 0] getBBox] xMax]]
set gap_east [um [[[lindex $east_column 0] getBBox] xMin]]
set core [$block getCoreArea]

set x_gap [expr {($gap_west + $gap_east) / 2}]
set y_channel [expr {($lower_top + $upper_bottom) / 2}]
set y_north [expr {($upper_top + [um [$core yMax]]) / 2}]
set y_south [expr {([um [$core yMin]] + $lower_bottom) / 2}]
set x_strip [expr {($east_edge + [um [$core xMax]]) / 2}]

# clock pins of the partitions
proc partition_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $::clock_net} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no pin on [$::clock_net getName]"
}
set x_west [lindex [pin_location [partition_pin [lindex $west_column 0]]] 0]
set x_east [lindex [pin_location [partition_pin [lindex $east_column 0]]] 0]
puts [format "result cts root_um %.2f %.2f" $x_gap $y_channel]

# sinks of the top
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins [sta::get_full_name $pin] $pin
}
# The memories' clock pins leave the net until the tree is built, so that they are not put on a macro tree of
# their own, and clock gates get their own taps ahead of the registers.
set memory_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $memories} {
    lappend memory_pins $iterm
  } elseif {[$master isBlock]} {
    continue
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[dict exists $register_pins [iterm_name $iterm]]} {
    lappend registers $iterm
  } else {
    error "cts: unexpected load [iterm_name $iterm] on [$clock_net getName]"
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "result cts top_registers [llength $registers] clock_gates [llength $gates] memory_clock_pins [llength $memory_pins]"

# taps
# A tap stands in each strip and channel section, and every sink joins the nearest one.
set tap_points [dict create \
  south_west [list $x_west $y_south] south [list $x_gap $y_south] south_east [list $x_east $y_south] \
  channel_west [list $x_west $y_channel] channel [list $x_gap $y_channel] channel_east [list $x_east $y_channel] \
  north_west [list $x_west $y_north] north [list $x_gap $y_north] north_east [list $x_east $y_north] \
  strip [list $x_strip $y_channel]]
# The divider's gate takes a tap of its own, so that clk_reg registers are timed to the window of the core
# registers.
set divider_pin [lindex [get_property [get_clocks clk_reg] sources] 0]
set divider [sta::sta_to_db_inst [get_cells -of_objects $divider_pin]]
# clk_reg is taken off until the constraints are read again after the tree, and its registers are timed by
# clk meanwhile. With both corners loaded, a generated clock mixes their latencies up to its source, which
# put the clk_reg registers 100 ps early at the slow corner in the tree's own figures.
delete_generated_clock [get_clocks clk_reg]
set divider_gates {}
set core_gates {}
foreach iterm $gates {
  if {[$iterm getInst] eq $divider} {
    lappend divider_gates $iterm
  } else {
    lappend core_gates $iterm
  }
}
set tap_sinks {}
foreach kind {registers core_gates divider_gates} {
  foreach iterm [set $kind] {
    lassign [pin_location $iterm] x y
    set best {}
    set distance 1e9
    dict for {point location} $tap_points {
      lassign $location tap_x tap_y
      set here [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $point
      }
    }
    dict lappend tap_sinks ${best}_[dict get {registers registers core_gates gates divider_gates divider} $kind] $iterm
  }
}

# trunk
# The clock runs from the port up the column gap to the root. Its stages are spread evenly along that path,
# and their count sets the common delay.
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMax]]
set port_y [expr {max($port_y, [um [$core yMin]])}]
set trunk_length [expr {abs($x_gap - $port_x) + ($y_channel - $port_y)}]
proc trunk_point {fraction} {
  global port_x port_y x_gap y_channel trunk_length
  set run [expr {$fraction * $trunk_length}]
  set across [expr {abs($x_gap - $port_x)}]
  if {$run < $across} {
    return [list [expr {$port_x + ($x_gap > $port_x ? $run : -$run)}] $port_y]
  }
  return [list $x_gap [expr {$port_y + $run - $across}]]
}

proc build_trunk {stages} {
  global block clock_net root
  foreach inst [$block getInsts] {
    if {[string match htree_trunk_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set net $clock_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    lassign [trunk_point [expr {double($stage) / $stages}]] x y
    set net [clock_buffer htree_trunk_$stage BUFx12_ASAP7_75t_L $x $y $net]
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect $net
}

# H-tree
# root, four branches and the leaves that drive the partition clock pins
set root_net [clock_buffer htree_root BUFx12_ASAP7_75t_L $x_gap $y_channel $clock_net]
set root [$block findInst htree_root]
set branches [dict create \
  west [clock_buffer htree_west BUFx12_ASAP7_75t_L $x_west $y_channel $root_net] \
  east [clock_buffer htree_east BUFx12_ASAP7_75t_L $x_east $y_channel $root_net] \
  north [clock_buffer htree_north BUFx12_ASAP7_75t_L $x_gap $y_north $root_net] \
  south [clock_buffer htree_south BUFx12_ASAP7_75t_L $x_gap $y_south $root_net]]

set leaves {}
foreach bank $banks {
  set pin [partition_pin $bank]
  lassign [pin_location $pin] x y
  set branch [expr {$bank in $west_column ? "west" : "east"}]
  $pin disconnect
  $pin connect [clock_buffer htree_[$bank getName] BUFx12_ASAP7_75t_L $x $y_channel [dict get $branches $branch]]
  lappend leaves [$block findInst htree_[$bank getName]] [iterm_name $pin]
}

# The request table's pin lies about twice as far west as a bank column, so its branch leaves the root
# directly with a stage halfway, which matches the banks' two stages from the root.
set pin [partition_pin $reqtab]
lassign [pin_location $pin] x y
set halfway [clock_buffer htree_[$reqtab getName]_branch BUFx12_ASAP7_75t_L [expr {($x + $x_gap) / 2}] $y_channel $root_net]
$pin disconnect
$pin connect [clock_buffer htree_[$reqtab getName] BUFx12_ASAP7_75t_L [expr {$x + 1.0}] $y_channel $halfway]
lappend leaves [$block findInst htree_[$reqtab getName]] [iterm_name $pin]

set strip_net [clock_buffer htree_strip BUFx12_ASAP7_75t_L [expr {($x_east + $x_strip) / 2}] $y_channel [dict get $branches east]]
set tap_parents [dict create \
  south_west south south south south_east south \
  channel_west west channel root channel_east east \
  north_west north north north north_east north \
  strip strip]
set taps {}
dict for {name sinks} $tap_sinks {
  regexp {^(.*)_(registers|gates|divider)$} $name -> point kind
  set parent [dict get $tap_parents $point]
  set parent_net [expr {$parent eq "root" ? $root_net : ($parent eq "strip" ? $strip_net : [dict get $branches $parent])}]
  lassign [dict get $tap_points $point] x y
  set tap_net [clock_buffer htree_tap_$name BUFx8_ASAP7_75t_L $x $y $parent_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set taps $name [list [$block findInst htree_tap_$name] $tap_net $sinks]
}

# common delay
# The trunk takes as many stages as bring the latest partition pin near its target. The other pins get the
# delay that they still lack once the taps are done.
# Each partition pin is clocked so that the partition's own mean insertion, from its final stage, brings its
# registers to the top registers' target.
# The target lies 20 ps under the budget's 520 ps, because the extracted wires of top_route_1 put every
# arrival about 28 ps after the tree's own estimate and the flat limit of 595 ps counts the routed figure.
set register_target 500.0
proc partition_insertion {name} {
  set log [file dirname $::build]/$name/logs/final.log
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {result final slow insertion_mean_ps ([0-9.]+)} $text -> mean]} {
    error "cts: no insertion of $name in $log"
  }
  return $mean
}
set pin_targets {}
foreach {leaf pin} $leaves {
  set partition [[[$block findInst [lindex [split $pin /] 0]] getMaster] getName]
  dict set pin_targets $pin [expr {$register_target - [partition_insertion $partition]}]
  puts [format "cts: %s target %.1f ps" $pin [dict get $pin_targets $pin]]
}
set stage_delay 20.0
set trunk_stages [expr {max(2, int(ceil($trunk_length / 60.0)))}]
build_trunk $trunk_stages
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set missing 1e9
  foreach {leaf pin} $leaves {
    set missing [expr {min($missing, [dict get $pin_targets $pin] - [arrival_ps $pin slow])}]
  }
  puts [format "cts: trunk of %d stages, nearest partition pin %.1f ps short of its target" $trunk_stages $missing]
  if {$missing < 2 * $stage_delay} break
  incr trunk_stages [expr {int($missing / $stage_delay) - 1}]
  build_trunk $trunk_stages
}
puts "result cts trunk_stages $trunk_stages"

# tap trees
# Only the tap nets and the gated nets get a tree, so the H-tree above stays as it was built.
set clock_nets {}
dict for {name tap} $taps {
  lappend clock_nets [[lindex $tap 1] getName]
}
foreach iterm $gates {
  lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# memory clock pins on the register tree
# Each memory gets a buffer beside its clock pins, fed from the net above the nearest register leaf, so that it
# is clocked with the registers that drive it. Only leaves below a register tap qualify, since a leaf behind a
# clock gate would gate the memory with that gate's enable.
proc register_leaf {inst} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return 0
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
    if {[string match htree_tap_*_registers [$driver getName]]} {
      return 1
    }
    set inst $driver
  }
}
set leaves_for_memories {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads 0
  foreach load [$output getITerms] {
    if {[dict exists $register_pins [iterm_name $load]]} {
      incr loads
    }
  }
  if {$loads && [register_leaf $inst]} {
    lassign [$inst getLocation] x y
    lappend leaves_for_memories [list [[$inst findITerm A] getNet] [um $x] [um $y]]
  }
}
set memory_groups {}
foreach iterm $memory_pins {
  dict lappend memory_groups [[$iterm getInst] getName] $iterm
}
set memory_index 0
set memory_clock_names {}
dict for {name iterms} $memory_groups {
  lassign [pin_location [lindex $iterms 0]] x y
  set best {}
  set distance 1e9
  foreach leaf $leaves_for_memories {
    lassign $leaf parent leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $parent
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for $name"
  }
  # A memory clock pin loads 25 fF, as much as forty registers, so its buffer is the tree's largest.
  set net [clock_buffer htree_memory_$memory_index BUFx12_ASAP7_75t_L [expr {$x - 2.0}] $y $best]
  foreach iterm $iterms {
    $iterm connect $net
    lappend memory_clock_names [iterm_name $iterm]
  }
  puts [format "cts: %s on %s through htree_memory_%d" $name [$best getName] $memory_index]
  incr memory_index
}

# tap delays
# Each tap is brought to the target mean of the registers behind it, through its clock gates for a gate tap.
proc registers_behind {net} {
  global register_pins
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $register_pins [iterm_name $iterm]]} {
          lappend pins [iterm_name $iterm]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $pins
}
proc tap_registers {tap} {
  lassign $tap driver net sinks
  set pins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins {*}[registers_behind [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}
# Drivers and their targets are brought to the target by whole delay stages, in a few rounds because each
# change moves its neighbours a little.
proc calibrate {targets} {
  global stage_delay
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach {driver pins target} $targets {
      set mean [arrival_ps $pins slow]
      set present [delay_stages $driver]
      set count [expr {max(0, $present + int(round(($target - $mean) / $stage_delay)))}]
      puts [format "cts: %s at %.1f ps with %d delay stages, now %d" [$driver getName] $mean $present $count]
      if {$count != $present} {
        set_delay $driver $count
        set changed 1
      }
    }
    if {!$changed} break
  }
}

# one delay stage, measured on the first partition leaf
estimate_parasitics -placement
lassign $leaves leaf pin
set before [arrival_ps [list $pin] slow]
set_delay $leaf 2
estimate_parasitics -placement
set stage_delay [expr {([arrival_ps [list $pin] slow] - $before) / 2}]
set_delay $leaf 0
puts [format "result cts delay_stage_ps %.1f" $stage_delay]

# Branches that feed only taps take the delay that all their taps lack in common.
# The gated registers stand in the crowded east fences, where the routed clock wires put the latest of them
# 32 ps after the tree's estimate, against about 15 ps for the other registers (top_route_4). Gate taps are
# therefore aimed 20 ps earlier.
set gate_target [expr {$register_target - 20.0}]
proc tap_target {tap} {
  global register_target gate_target
  if {[string match *_gates [[lindex $tap 0] getName]]} {
    return $gate_target
  }
  return $register_target
}
set tap_targets {}
dict for {name tap} $taps {
  lappend tap_targets [lindex $tap 0] [tap_registers $tap] [tap_target $tap]
}
proc branch_taps {branch} {
  global taps tap_parents
  set found {}
  dict for {name tap} $taps {
    regexp {^(.*)_(registers|gates|divider)$} $name -> point kind
    if {[dict get $tap_parents $point] eq $branch} {
      lappend found $tap
    }
  }
  return $found
}
estimate_parasitics -placement
foreach branch {north south strip} {
  set common 1e9
  foreach tap [branch_taps $branch] {
    set common [expr {min($common, ([tap_target $tap] - [arrival_ps [tap_registers $tap] slow]) / $stage_delay)}]
  }
  if {$common < 1e9 && $common >= 1} {
    set_delay [$block findInst htree_$branch] [expr {int($common)}]
    puts [format "cts: branch %s takes %d delay stages (%.1f lacking)" $branch [expr {int($common)}] $common]
  }
}
calibrate $tap_targets

# A tap that is still late without delay stages of its own takes stages off its branch.
proc give_back_late_taps {} {
  global block stage_delay tap_targets
  set changed 0
  foreach branch {north south strip} {
    set late 0
    foreach tap [branch_taps $branch] {
      if {[delay_stages [lindex $tap 0]] == 0} {
        set late [expr {max($late, int(round(([arrival_ps [tap_registers $tap] slow] - [tap_target $tap]) / $stage_delay)))}]
      }
    }
    set driver [$block findInst htree_$branch]
    if {$late > 0 && [delay_stages $driver] > 0} {
      set late [expr {min($late, [delay_stages $driver])}]
      set_delay $driver [expr {[delay_stages $driver] - $late}]
      puts "cts: branch $branch gives back $late delay stages"
      set changed 1
    }
  }
  if {$changed} {
    calibrate $tap_targets
  }
}
give_back_late_taps

# partition pins
set leaf_targets {}
foreach {leaf pin} $leaves {
  lappend leaf_targets $leaf [list $pin] [dict get $pin_targets $pin]
}
calibrate $leaf_targets

# The leaf cell then trims each pin to within a few picoseconds.
foreach {leaf pin} $leaves {
  set best {}
  set error 1e9
  foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    $leaf swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set here [expr {abs([arrival_ps [list $pin] slow] - [dict get $pin_targets $pin])}]
    if {$here < $error} {
      set error $here
      set best $master
    }
  }
  $leaf swapMaster [$db findMaster $best]
  puts [format "cts: %s driven by %s, %.1f ps off" $pin $best $error]
}

# The memories must not be clocked after the registers of their tap, so each memory buffer moves up the
# tree, one level at a time, while it is late.
foreach memory [$block getInsts] {
  if {![string match htree_memory_* [$memory getName]]} continue
  set pins {}
  foreach iterm [[[$memory findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [iterm_name $iterm]
    }
  }
  set tap [net_driver [[$memory findITerm A] getNet]]
  while {$tap ne "" && ![string match htree_tap_* [$tap getName]]} {
    set tap [net_driver [[$tap findITerm A] getNet]]
  }
  set reference [arrival_ps [tap_registers [dict get $taps [regsub {^htree_tap_} [$tap getName] {}]]] slow]
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set early [expr {$reference - [arrival_ps $pins slow]}]
    puts [format "cts: %s %.1f ps ahead of its tap's registers" [$memory getName] $early]
    if {$early >= 0} break
    set parent [net_driver [[$memory findITerm A] getNet]]
    if {$parent eq "" || [string match htree_tap_* [$parent getName]]} break
    set upstream [[$parent findITerm A] getNet]
    [$memory findITerm A] disconnect
    [$memory findITerm A] connect $upstream
  }
}

# arrivals of the tree
# partition pins, the top's registers by kind and the memories, at both corners
set divided_registers [registers_behind [[$divider findITerm GCLK] getNet]]
set core_registers {}
set gated_registers {}
dict for {name tap} $taps {
  foreach pin [tap_registers $tap] {
    if {$pin in $divided_registers} continue
    if {[string match *_gates $name]} {
      lappend gated_registers $pin
    } else {
      lappend core_registers $pin
    }
  }
}
proc report_arrivals {stage} {
  global corners leaves core_registers gated_registers divided_registers memory_clock_names
  foreach corner $corners {
    foreach {leaf pin} $leaves {
      puts [format "result %s %s arrival_ps %s %.1f" $stage $corner $pin [arrival_ps [list $pin] $corner]]
    }
    foreach group {core_registers gated_registers divided_registers memory_clock_names} {
      set times [lmap pin [set $group] {arrival_ps [list $pin] $corner}]
      puts [format "result %s %s %s pins %d mean_ps %.1f min_ps %.1f max_ps %.1f" $stage $corner $group \
        [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}
estimate_parasitics -placement
report_arrivals cts_unplaced
global_connect
detailed_placement
check_placement -verbose

# Legalization moves the tree's buffers in the crowded east fences, and the strip's gated registers came 20
# ps later than calibrated (mean 510 to 531 ps, latest 538 to 566 ps, in the first top at 54%). The taps and
# the partition pins are calibrated again on the legalized tree, and the stages that this adds or removes
# are legalized in turn.
estimate_parasitics -placement
report_arrivals cts_legalized
calibrate $tap_targets
give_back_late_taps
calibrate $leaf_targets
estimate_parasitics -placement
report_arrivals cts_recalibrated
global_connect
detailed_placement
check_placement -verbose

# scan chains in tree order
# The chains were stitched by location before the tree, so neighbours often hung on different gated branches
# and shift hold took thousands of delay cells. Each chain is stitched again branch by branch (a clock gate
# or a register tap), a leaf net at a time and by location within it. Branches go from the latest to the
# earliest mean arrival at the fast corner, so that no register launches a branch's delay ahead of the next
# one's capture edge. The last register stays last, so scan_out keeps its source.
proc scan_successor {net} {
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

proc clock_branch {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match htree_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc scan_length {order} {
  set length 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set length [expr {$length + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
  }
  return $length
}

estimate_parasitics -placement
foreach port_index $scan_ports {
  set first [scan_successor [[$block findBTerm "scan_in\[$port_index\]"] getNet]]
  if {$first eq ""} {
    error "cts: scan_in\[$port_index\] reaches no scan input"
  }
  set source [$first getNet]
  set chain {}
  set iterm $first
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    lappend chain $inst
    set iterm [scan_successor [[$inst findITerm QN] getNet]]
  }
  set last [lindex $chain end]

  set leaf_flops {}
  foreach inst [lrange $chain 0 end-1] {
    dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
  }
  set branches {}
  dict for {leaf flops} $leaf_flops {
    set time [arrival_ps [lmap inst $flops {iterm_name [$inst findITerm CLK]}] fast]
    dict lappend branches [clock_branch $leaf] [list $leaf $time]
  }
  set ranked {}
  dict for {branch items} $branches {
    set mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    lappend ranked [list $branch $mean $items]
  }

  # nearest leaf next within a branch, nearest register next within a leaf
  lassign [[$first getInst] getLocation] x y
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set leaves_left [lmap item [lindex $entry 2] {lindex $item 0}]
    while {[llength $leaves_left]} {
      set best 0
      set distance 1e18
      set index 0
      foreach leaf $leaves_left {
        set flops [dict get $leaf_flops $leaf]
        set center_x 0.0
        set center_y 0.0
        foreach inst $flops {
          lassign [$inst getLocation] flop_x flop_y
          set center_x [expr {$center_x + double($flop_x) / [llength $flops]}]
          set center_y [expr {$center_y + double($flop_y) / [llength $flops]}]
        }
        set here [expr {abs($center_x - $x) + abs($center_y - $y)}]
        if {$here < $distance} {
          set distance $here
          set best $index
        }
        incr index
      }
      set flops [dict get $leaf_flops [lindex $leaves_left $best]]
      set leaves_left [lreplace $leaves_left $best $best]
      while {[llength $flops]} {
        set best 0
        set distance 1e18
        set index 0
        foreach inst $flops {
          lassign [$inst getLocation] flop_x flop_y
          set here [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$here < $distance} {
            set distance $here
            set best $index
          }
          incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set flops [lreplace $flops $best $best]
      }
    }
  }
  lappend order $last
  if {[llength $order] != [llength $chain]} {
    error "cts: chain $port_index lost registers in restitching"
  }

  set net $source
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  puts [format "result cts chain%d flops %d leaves %d branches %d length_um %.0f was %.0f" $port_index \
    [llength $order] [dict size $leaf_flops] [dict size $branches] [scan_length $order] [scan_length $chain]]
}

estimate_parasitics -placement
report_arrivals cts_tree
save_design cts_tree
