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
  repair_design
  set_case_analysis [dict get {func 0 shift 1} $::env(SIGNOFF_MODE)] $ports
}
