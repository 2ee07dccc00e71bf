source flow/scripts/open.tcl
open_design global
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}

# scan chains
# Each chain snakes across bands of ten rows. A chain never ends on a register of a budgeted port path, so
# scan_out never loads a budgeted output. Resets reach every register and do not count.
set excluded [get_ports -quiet {clk rst_n axil_aresetn scan_en test_mode scan_in*}]
set port_registers {}
foreach port [delete_from_list [all_inputs] $excluded] {
  foreach inst [get_fanout -from $port -endpoints_only -only_cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      dict set port_registers [$db_inst getName] 1
    }
  }
}
foreach port [all_outputs] {
  foreach inst [get_fanin -to $port -startpoints_only -only_cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      dict set port_registers [$db_inst getName] 1
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

# A level with a register clock keeps its registers in a chain of their own, and the clock itself decides
# the split. Otherwise the west half of the flops forms the first chain.
set groups {}
if {[info exists register_clock_gate]} {
  set gate_net {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *${register_clock_gate}* [$inst getName]]} {
      set gate_net [[$inst findITerm GCLK] getNet]
    }
  }
  if {$gate_net eq ""} {
    error "scan: no clock gate $register_clock_gate"
  }
  set core_flops {}
  set register_flops {}
  foreach flop $flops {
    if {[[[lindex $flop 0] findITerm CLK] getNet] eq $gate_net} {
      lappend register_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
  set groups [list $core_flops $register_flops]
} else {
  set count [llength $flops]
  for {set chain 0} {$chain < [llength $scan_ports]} {incr chain} {
    lappend groups [lrange $flops [expr {$chain * $count / [llength $scan_ports]}] [expr {($chain + 1) * $count / [llength $scan_ports] - 1}]]
  }
}

set band [expr {10 * 270}]
foreach port_index $scan_ports group $groups {
  set members {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend members [list $inst $row $key]
  }
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]
  set order {}
  foreach member $members {
    lappend order [lindex $member 0]
  }

  set tail [llength $order]
  while {$tail > 0 && [dict exists $port_registers [[lindex $order [expr {$tail - 1}]] getName]]} {
    incr tail -1
  }
  if {$tail == 0} {
    error "scan: chain $port_index holds only port registers"
  }
  if {$tail < [llength $order]} {
    set moved [lrange $order $tail end]
    set order [concat [lrange $order 0 [expr {$tail - 2}]] $moved [list [lindex $order [expr {$tail - 1}]]]]
  }

  set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  $scan_out disconnect
  $scan_out connect $net
  puts "result chain$port_index flops [llength $order] last [[lindex $order end] getName]"
}

# remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# port buffers
# New buffers start at the pin that they serve, and legalisation moves them into the rows.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# A port wired straight to a partition pin keeps no buffer of its own, since the partition buffers that pin
# inside. At the top such a buffer could only stand beyond the partition and route back across it.
set direct {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set to_partition 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set to_partition 0
    }
  }
  if {$to_partition} {
    lappend direct [get_nets [$net getName]]
  }
}
if {[llength $direct]} {
  set_dont_touch $direct
}
buffer_ports -inputs -outputs
if {[llength $direct]} {
  unset_dont_touch $direct
}
puts "result placed direct_partition_ports [llength $direct]"
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
# threshold voltage share
# SLVT takes at most 24% of the cells, a point under the specification's 25%. Synthesis and repair may choose
# more, so the SLVT cells with the most setup slack go back to LVT, which has the same footprint.
set limit 0.24
set cells {}
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    set output [lindex [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    set slack 1e9
    if {$output ne ""} {
      set slack [get_property $output slack_max]
      if {$slack eq "INF" || $slack eq ""} {
        set slack 1e9
      }
    }
    lappend slvt [list $inst $slack]
  }
}
set excess [expr {[llength $slvt] - int($limit * [llength $cells])}]
set swapped 0
foreach pair [lsort -real -decreasing -index 1 $slvt] {
  if {$swapped >= $excess} break
  set inst [lindex $pair 0]
  set lvt [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$lvt eq "NULL"} continue
  $inst swapMaster $lvt
  incr swapped
}
puts "result placed slvt_swapped $swapped"
estimate_parasitics -placement

detailed_placement
check_placement -verbose
optimize_mirroring

report_figures placed
estimate_parasitics -placement
report_slack placed
file mkdir $build/reports
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/placed_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $build/reports/placed_hold.rpt
save_design placed
