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

# Splitting a net on its routed wire: points at equal steps along the route from the driver to the farthest
# load, each with the loads of the segment after it.
proc wire_graph {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        lappend edges [list $previous $point]
      }
      set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    }
  }

  # a branch may start inside another segment, which is cut there
  set nodes [lsort -unique [concat {*}$edges]]
  set graph [dict create]
  foreach edge $edges {
    lassign $edge from to
    set inner {}
    foreach node $nodes {
      if {[on_segment $node $from $to]} {
        lappend inner [list [manhattan $node $from] $node]
      }
    }
    set chain [list $from]
    foreach item [lsort -real -index 0 $inner] {
      lappend chain [lindex $item 1]
    }
    lappend chain $to
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set a [lindex $chain [expr {$i - 1}]]
      set b [lindex $chain $i]
      dict lappend graph $a [list $b [manhattan $a $b]]
      dict lappend graph $b [list $a [manhattan $a $b]]
    }
  }
  return $graph
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc on_segment {point from to} {
  lassign $point x y
  if {$point eq $from || $point eq $to} {
    return 0
  }
  if {[lindex $from 0] == [lindex $to 0]} {
    return [expr {$x == [lindex $from 0] && $y > min([lindex $from 1], [lindex $to 1]) && $y < max([lindex $from 1], [lindex $to 1])}]
  }
  return [expr {$y == [lindex $from 1] && $x > min([lindex $from 0], [lindex $to 0]) && $x < max([lindex $from 0], [lindex $to 0])}]
}

proc nearest_node {graph point} {
  set best {}
  foreach node [dict keys $graph] {
    if {$best eq "" || [manhattan $node $point] < [manhattan $best $point]} {
      set best $node
    }
  }
  return $best
}

proc split_points {net segments} {
  set graph [wire_graph [$net getWire]]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set source [nearest_node $graph [list $x $y]]
    } else {
      lappend loads [list $iterm [nearest_node $graph [list $x $y]]]
    }
  }

  # distances from the driver along the wire
  set distance [dict create $source 0]
  set parent [dict create]
  set queue [list $source]
  while {[llength $queue]} {
    set node [lindex [lsort -command [list by_distance $distance] $queue] 0]
    set queue [lsearch -all -inline -not -exact $queue $node]
    foreach pair [dict get $graph $node] {
      lassign $pair next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
        lappend queue $next
      }
    }
  }
  set far {}
  foreach load $loads {
    set node [lindex $load 1]
    if {$far eq "" || [dict get $distance $node] > [dict get $distance $far]} {
      set far $node
    }
  }
  set total [dict get $distance $far]
  set step [expr {$total / double($segments)}]

  # points at equal steps on the way to the farthest load, each with the loads of the segment after it
  set points {}
  for {set k 1} {$k < $segments} {incr k} {
    set mark [expr {$k * $step}]
    set node $far
    while {[dict get $distance [dict get $parent $node]] > $mark} {
      set node [dict get $parent $node]
    }
    set up [dict get $parent $node]
    set fraction [expr {($mark - [dict get $distance $up]) / double([dict get $distance $node] - [dict get $distance $up])}]
    set x [expr {[lindex $up 0] + $fraction * ([lindex $node 0] - [lindex $up 0])}]
    set y [expr {[lindex $up 1] + $fraction * ([lindex $node 1] - [lindex $up 1])}]
    set segment_loads {}
    foreach load $loads {
      set at [dict get $distance [lindex $load 1]]
      if {$at > $mark && ($k == $segments - 1 || $at <= $mark + $step)} {
        lappend segment_loads [lindex $load 0]
      }
    }
    lappend points [list $x $y $segment_loads]
  }
  return [list $total $points]
}

proc by_distance {distance a b} {
  return [expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : ([dict get $distance $a] > [dict get $distance $b] ? 1 : 0)}]
}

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

# tie cells
# Synthesis left one TIELO for 63 constant loads and one TIEHI for 129, and the TIELO at the south edge
# drove the unused write bits of the spill memories and spill_data buffers in the north-east corner over
# 518 um of wire, a slew of 4.29 ns (top_route_2). Each load gets a tie cell of its own beside it.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$port]
}

# slew on the routed wires
# The global-route stage spaces its repeaters on a straight line, and where that line crosses a partition
# the router goes round it on M2 and M3. One net ran 257 um from the channel between the bank rows round
# u_bank3 to the north strip, a slew of 0.61 ns (top_route_2), while repair_design here estimates it over the
# partition and sees no miss. Each net over 90% of the limit on the extracted wires, the margin that repair
# aims at, is cut into segments along its route by buffers. The library's limit is 320 ps, so the design limit
# is lowered to 288 ps for the report and put back after it.
set_max_transition 288 [current_design]
set slew_report [with_output_to_variable slew_text { report_check_types -max_slew -violators -digits 3 }]
set_max_transition 320 [current_design]
set slew_nets {}
set slew_pins 0
foreach line [split $slew_text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
    dict set slew_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    incr slew_pins
  }
}
if {$slew_pins != [regexp -all {VIOLATED} $slew_text]} {
  error "eco: unparsed line in the slew report"
}
set dbu [$block getDbUnitsPerMicron]
set slew_cells 0
# One buffer halfway left 175 um of a 349 um net on its driver, and the new buffer's input read 0.44 ns
# (top_route_4), so a net is cut into segments of 120 um at most. The buffers are inserted from the far end,
# each driving its segment's loads and the next buffer.
set segment_um 120.0
foreach name [dict keys $slew_nets] {
  set net [$block findNet $name]
  lassign [split_points $net 2] length
  set segments [expr {max(2, int(ceil($length / double($dbu) / $segment_um)))}]
  lassign [split_points $net $segments] length points
  set next_input {}
  for {set k [expr {[llength $points] - 1}]} {$k >= 0} {incr k -1} {
    lassign [lindex $points $k] x y iterms
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    if {[llength $next_input]} {
      lappend pins $next_input
    }
    if {![llength $pins]} continue
    puts [format "result eco slew_net %s routed_um %.1f segments %d split_um %.2f,%.2f loads %d" $name \
      [expr {$length / double($dbu)}] $segments [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $pins]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_slew_${slew_cells}_ -net_name eco_slew_net_${slew_cells}_
    set next_input [get_pins [get_full_name [get_cells eco_slew_${slew_cells}_*]]/A]
    incr slew_cells
  }
}
puts "result eco slew_pins $slew_pins slew_cells $slew_cells"

# clock pins far from their leaf
# The tree can leave a register tens of microns from its leaf buffer. spill_data[25] sat 78 um from its leaf,
# which read 80 ps of slew at SS and 74 ps at TT against sign-off's 60 ps clock slew limit (top_route_7). A
# register clock pin over 50 ps at the slow corner gets a clock buffer of its own beside it.
set clock_slew_cells 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 50.0} continue
  puts [format "result eco clock_slew_pin %s slew_ps %.1f" [get_full_name $pin] $slew]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_clock_${clock_slew_cells}_ -net_name eco_clock_net_${clock_slew_cells}_
  incr clock_slew_cells
}
puts "result eco clock_slew_cells $clock_slew_cells"

# output port buffers on the way to their ports
# The placer left the buffers of six scan outputs under their bank pins, up to 116 um from the port, and the
# path from u_bank3 to scan_out[9] ran 94 um past its port and back (top_route_2). A buffer is moved to its
# port where that shortens the path from its driver by more than 20 um. Moved from the way of its driver, the
# buffer of scan_out[8] left 219 um of wire unbuffered and flat setup 14.5 ps short (top_route_2, third ECO).
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set box [$bterm getBBox]
  set port [list [$box xMin] [$box yMin]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set driver {}
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set driver [lrange [$source getAvgXY] 1 2]
      }
    }
    if {![llength $driver]} continue
    set through [expr {[manhattan $driver [list $x $y]] + [manhattan [list $x $y] $port]}]
    if {$through - [manhattan $driver $port] <= 20 * $dbu} continue
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max([lindex $port 0], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([lindex $port 1], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    puts "result eco port_buffer_moved [$bterm getName] [$inst getName]"
  }
}

# hold at the top's own inputs
# The fill inputs missed hold by 6.4 ps at sign-off and by 21.2 ps in flat timing (top_route_2), whose
# clock arrivals differ. Margins of 25 and 35 ps here left flat timing 2.0 and 2.5 ps short (top_route_2,
# second and third ECO), since the input budgets count from a mean arrival 36 ps earlier there. Each
# register endpoint of a path from an input port within 45 ps of hold gets a delay cell, while its setup
# slack stays over 60 ps. Other paths are left alone, since hold between clk and
# clk_reg is judged with the fast corner alone and paths into partition pins hold inside the partitions.
unset_dont_use {HB1xp67_ASAP7_75t_L}
set input_hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set loads {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [all_inputs -no_clocks] \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max 45] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      if {[get_property [get_cells -of_objects $endpoint] ref_name] in $partitions} continue
      dict set loads [get_full_name $endpoint] $endpoint
    }
  }
  set count 0
  dict for {name load} $loads {
    if {[get_property $load slack_max] < 60} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -buffer_name eco_hold_$input_hold_cells \
      -net_name eco_hold_net_$input_hold_cells
    incr input_hold_cells
    incr count
  }
  if {!$count} break
}
puts "result eco input_hold_cells $input_hold_cells"

# hold between the top's own registers on clk
# Flat timing read 0.6 ps short of hold at FF from the fill input register to the gated fill output
# register (top_route_5), whose clock arrives 58 ps later since the gate taps moved. Such paths within 10 ps
# of hold get a delay cell at the endpoint, while setup stays over 60 ps. Paths on clk_reg are left alone,
# as above.
set register_hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set loads {}
  foreach path [find_timing_paths -path_delay min -corner fast -from [get_clocks clk] -to [get_clocks clk] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} continue
    if {[get_property [get_cells -of_objects $endpoint] ref_name] in $partitions} continue
    set startpoint [get_property $path startpoint]
    if {[get_property $startpoint is_port]} continue
    if {[get_property [get_cells -of_objects $startpoint] ref_name] in $partitions} continue
    dict set loads [get_full_name $endpoint] $endpoint
  }
  set count 0
  dict for {name load} $loads {
    if {[get_property $load slack_max] < 60} continue
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -buffer_name eco_register_hold_$register_hold_cells \
      -net_name eco_register_hold_net_$register_hold_cells
    incr register_hold_cells
    incr count
  }
  if {!$count} break
}
set_dont_use {HB*xp67_ASAP7*}
puts "result eco register_hold_cells $register_hold_cells"

# slew and load on the extracted wires, setup only where it has fallen under 5 ps
# No wire length limit here: its repeaters are placed on a straight line over the partitions, which the
# router must go round, and one such net came out at 0.63 ns of slew (top_route_2).
repair_design -slew_margin 10 -cap_margin 10

# output budgets
# Flat timing counts the output budgets from the mean clock arrival over every register of the die, which
# lay 37 ps before the top's own at SS, and read scan_out[9] 1.1 ps short where this level read 46.4 ps
# (top_route_2). Setup is repaired here against output budgets 50 ps tighter, taken from the constraints' own
# tables.
set output_margin 50
proc set_output_budgets {margin} {
  foreach {pattern budget} $::budgets {
    set ports [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $ports]} {
      set_output_delay {*}$::outside -max [expr {$budget + $margin}] $ports
    }
  }
  set_output_delay {*}$::outside -max [expr {$::budget + $margin}] $::outputs
}
set_output_budgets $output_margin
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  puts [format "result eco output_before %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
if {[sta::worst_slack -max] < 5} {
  if {[catch {repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_buffer_removal} message]} {
    puts "result eco repair_timing_failed [string map {\n " "} $message]"
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  puts [format "result eco output_after %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set_output_budgets 0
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
# The router's patches live only in the database until extraction, so the database is written first.
save_design eco

# bank clock pins on the routed wires
# The tree balances the four bank clock pins on estimated wires, and the routed trunk left the west pair
# 13.0 ps (SS) and 16.6 ps (FF) later than the east pair in top_route_7, against 1.3 and 7.1 ps at the tree.
# The LVT cells of the later pin's own branch, from the pin back to the first cell that drives another branch,
# change to SLVT, nearest the pin first, until the four pins are within 6 ps at both corners. The swap keeps
# each cell's footprint and pins, so no wire changes. The swaps are written to a file and made by a second
# session on the database written above.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_routed.spef
}
read_sdc constraints/$level.sdc
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
proc bank_pin_arrivals {banks} {
  global corners
  sta::worst_slack_cmd max
  set arrivals {}
  foreach bank $banks {
    set vertex [lindex [[sta::find_pin $bank/clk] vertices] 0]
    dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] {
      foreach corner $corners {
        dict set arrivals $corner $bank [sta::time_sta_ui [dict get $times $corner]]
      }
    }
  }
  return $arrivals
}
proc branch_cells {bank} {
  set cells {}
  set net [[[ord::get_db_block] findInst $bank] findITerm clk]
  set net [$net getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] > 2 || [$driver findITerm A] eq "NULL"} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}
set swapped 0
set bank_pin_swaps {}
for {set round 0} {$round < 12} {incr round} {
  set arrivals [bank_pin_arrivals $banks]
  set spread 0.0
  set latest ""
  foreach corner $corners {
    set times [dict get $arrivals $corner]
    set low [tcl::mathfunc::min {*}[dict values $times]]
    foreach bank $banks {
      set gap [expr {[dict get $times $bank] - $low}]
      if {$gap > $spread} {
        set spread $gap
        set latest $bank
      }
    }
  }
  if {$spread <= 6.0} break
  set cell ""
  foreach inst [branch_cells $latest] {
    if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
      set cell $inst
      break
    }
  }
  if {$cell eq ""} break
  set twin [regsub {_L$} [[$cell getMaster] getName] _SL]
  $cell swapMaster [[ord::get_db] findMaster $twin]
  lappend bank_pin_swaps [list [$cell getName] $twin]
  incr swapped
}
foreach corner $corners {
  foreach bank $banks {
    puts [format "result eco bank_pin %s %s arrival_ps %.1f" $corner $bank [dict get [bank_pin_arrivals $banks] $corner $bank]]
  }
}
puts "result eco bank_pin_slvt_cells $swapped"
set handle [open $build/reports/eco_bank_pin_swaps.txt w]
foreach swap $bank_pin_swaps {
  puts $handle $swap
}
close $handle
exec openroad -no_init -exit flow/rcc_top/eco_swap.tcl >@ stdout 2>@ stderr
