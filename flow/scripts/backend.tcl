# clock arrival at every register and memory clock pin, per corner, as "result" lines
proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc report_clock_tree {stage} {
  sta::worst_slack_cmd max
  set pins [sta::all_registers -clock_pins]
  foreach iterm [memory_clock_pins] {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
  }
  dict for {corner times} $arrivals {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "result %s %s clock_pins %d" $stage $corner [llength $times]]
    puts [format "result %s %s insertion_mean_ps %.1f" $stage $corner $mean]
    puts [format "result %s %s insertion_min_ps %.1f" $stage $corner $low]
    puts [format "result %s %s insertion_max_ps %.1f" $stage $corner $high]
    puts [format "result %s %s skew_ps %.1f" $stage $corner [expr {$high - $low}]]
  }
}

# hold buffers are the cells that repair_timing -hold names hold*
proc report_hold_buffers {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "result %s hold_buffers %d" $stage $count]
  puts [format "result %s hold_buffer_area_pct %.2f" $stage [expr {100.0 * $hold / $total}]]
}

# slack at each corner on its own
proc report_corner_slack {stage} {
  global corners
  foreach corner $corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set tns [sta::total_negative_slack -max -corner $corner]
    puts [format "result %s %s setup_slack_ps %.1f" $stage $corner $setup]
    puts [format "result %s %s tns_ps %.1f" $stage $corner $tns]
    puts [format "result %s %s hold_slack_ps %.1f" $stage $corner $hold]
  }
}

# hold on shared nets
# An input bit loads four buffer entries, the head register and the valid logic, and each of them misses
# hold by the same amount. One delay cell behind the input's own buffer serves them all, and it keeps the
# delay off the register-to-register paths that end at the same pins. Other nets with several loads
# missing hold get one cell in front of all their loads in the same way.
proc repair_hold_nets {margin parasitics} {
  set block [ord::get_db_block]
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    set failing {}
    set nets {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      set startpoint [get_property $path startpoint]
      if {[get_property $startpoint is_port]} {
        set net [[$block findBTerm [get_full_name $startpoint]] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        dict set failing [$net getName] 2
        dict set nets [$net getName] $net
        continue
      }
      set iterm [sta::sta_to_db_pin $endpoint]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict incr failing [$net getName]
      dict set nets [$net getName] $net
    }
    set inserted 0
    dict for {name misses} $failing {
      if {$misses < 2} continue
      set net [dict get $nets $name]
      set loads {}
      set setup_ok 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set setup [get_property $driver slack_max]
          if {$setup ne "INF" && $setup < 60} {
            set setup_ok 0
          }
          continue
        }
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      if {!$setup_ok || ![llength $loads]} continue
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $loads -buffer_name hold_net_$count -net_name hold_net_net_$count
      incr count
      incr inserted
    }
    if {!$inserted} break
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  puts "result hold_net_cells $count"
}

# hold endpoints that repair_timing leaves
# repair_timing leaves the paths to output ports and a few others, so a delay cell goes in front of the
# endpoint (for a port, in front of its buffer) while its setup slack allows.
proc repair_hold_endpoints {margin parasitics} {
  global corners
  set count 0
  for {set round 0} {$round < 4} {incr round} {
    # Path ends die at the next timing update, so only their endpoints' names are kept.
    set endpoints {}
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
        set endpoint [get_property $path endpoint]
        dict set endpoints [get_full_name $endpoint] [get_property $endpoint is_port]
      }
    }
    set loads {}
    dict for {name is_port} $endpoints {
      if {$is_port} {
        set load {}
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set load [sta::find_pin "[[$iterm getInst] getName]/A"]
          }
        }
        if {$load eq "" || $load eq "NULL"} continue
      } else {
        set load [sta::find_pin $name]
      }
      set load_name [get_full_name $load]
      if {[dict exists $loads $load_name]} continue
      set setup [get_property $load slack_max]
      if {$setup eq "INF" || $setup > 60} {
        dict set loads $load_name $load
      }
    }
    if {![dict size $loads]} break
    dict for {name load} $loads {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $load -buffer_name hold_endpoint_$count -net_name hold_endpoint_net_$count
      incr count
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  puts "result hold_endpoint_cells $count"
}

# cells left driving nothing
# Stitching the scan chains moves each scan_out port to a new net, and the old net keeps the port's name
# with its tie cell and buffer. A netlist written from the database then shows two drivers on the port.
proc remove_dangling_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch]} continue
      if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
      set outputs {}
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend outputs $net
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set used 1
        }
      }
      if {$used || ![llength $outputs]} continue
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "result dangling_cells_removed $removed"
}

# scan enable and test mode
# Case analysis holds both ports constant in every mode, so repair_design would leave their nets unbuffered,
# with every register's SE pin on one net. They are freed for this repair and held again after it.
proc repair_test_nets {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  # Routed wires add to the placement estimate, so the nets are repaired with a quarter of the limit to spare.
  repair_design -slew_margin 25 -cap_margin 20
  set_case_analysis [dict get {func 0 shift 1} $::env(SIGNOFF_MODE)] $ports
}

# scan chains by clock leaf
# The chains are stitched by location before the tree, so neighbours often hang on different gated branches
# and every such step needs hold cells. After the tree each chain keeps its first and last register and
# visits the registers of one clock net after another, the nearest first.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [scan_successor [[[$iterm getInst] findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc nearest_first {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set distance 1e18
    set index 0
    foreach member $members {
      lassign $member item member_x member_y
      set here [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $index
      }
      incr index
    }
    lassign [lindex $members $best] item x y
    lappend order $item
    set members [lreplace $members $best $best]
  }
  return $order
}

proc restitch_chains {scan_ports} {
  set block [ord::get_db_block]
  foreach port_index $scan_ports {
    set net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    set chain {}
    set seen {}
    while {[set inst [scan_successor $net]] ne ""} {
      if {[dict exists $seen [$inst getName]]} {
        error "restitch: chain $port_index loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $chain] < 3} {
      error "restitch: chain $port_index has [llength $chain] registers"
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set before 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
      if {[[[$a findITerm CLK] getNet] getName] ne [[[$b findITerm CLK] getNet] getName]} {
        incr before
      }
    }

    set groups {}
    foreach inst [lrange $chain 1 end-1] {
      lassign [$inst getLocation] x y
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    }
    set centres {}
    dict for {clock members} $groups {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      lappend centres [list $clock [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    lassign [$first getLocation] x y
    set order [list $first]
    foreach clock [nearest_first $centres $x $y] {
      set members [nearest_first [dict get $groups $clock] $x $y]
      lappend order {*}$members
      lassign [[lindex $members end] getLocation] x y
    }
    lappend order $last

    set steps 0
    set previous $first
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect [[$previous findITerm QN] getNet]
      if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
        incr steps
      }
      set previous $inst
    }
    puts "result restitch chain$port_index registers [llength $order] clock_changes $before to $steps"
  }
  remove_dangling_cells
}
