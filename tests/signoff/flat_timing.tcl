source $::env(FLAT_INPUTS)
file mkdir $out
set figures [open $out/figures.tsv w]

set started [clock milliseconds]

proc step {name} {
  global started
  figure seconds,$name [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
}

proc figure {name value} {
  global figures
  puts $figures "$name\t$value"
  flush $figures
}

proc ps {seconds} {
  if {![string is double -strict $seconds] || abs($seconds) > 1.0} {
    return inf
  }
  return [format %.2f [expr {$seconds * 1e12}]]
}

# pin properties come in the session's unit, ps for this kit
proc pin_ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return [format %.2f $value]
}

# views and netlists
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
step link

# parasitics, the top's own and each partition's under its instance
foreach {spef path} $parasitics {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# A driver without loads (a dummy clock load, an unused memory output) has nothing to annotate.
set handle [open $out/annotation.txt]
set unannotated {}
foreach line [split [read $handle] "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  # a port's net goes by the port's name, since get_nets takes no port
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend unannotated $name
  }
}
close $handle
figure unannotated_loaded [llength $unannotated]
figure unannotated_first [expr {[llength $unannotated] ? [lindex $unannotated 0] : "-"}]
step parasitics

# constraints of the top, with the tree built
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
step constraints

# The partitions' memories have a typical view only. The top's SDC derates only its own memories, so the
# partitions' get the same 10% here, as their own SDCs give them.
foreach master $typical_only {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

check_setup -verbose > $out/check_setup.txt
step check_setup

# slack
figure mode $mode
figure corner $corner
foreach clock [all_clocks] {
  figure period_ps,[get_name $clock] [format %.2f [get_property $clock period]]
}
figure setup_worst_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_worst_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
figure hold_violations [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
step slack

# boundary paths, the worst of each group at each check
file mkdir $out/paths
foreach {name from to} $boundaries {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  figure cells,$name,from [llength $starts]
  figure cells,$name,to [llength $ends]
  if {![llength $starts] || ![llength $ends]} {
    continue
  }
  foreach check {max min} {
    report_checks -path_delay $check -from $starts -to $ends -group_path_count 1 -endpoint_path_count 1 \
      -format json > $out/paths/${name}_$check.json
  }
  step $name
}

# clock arrivals and slews are measured without derates
unset_timing_derate
set sram_pattern [join [lmap master $memories { string cat "ref_name == $master" }] " || "]

if {$arrivals} {
  set table [open $out/arrivals.tsv w]
  puts $table "pin\tcell\tkind\tclocks\tarrival_ps"
  set pins [get_pins -quiet -hierarchical -filter "is_register_clock == 1"]
  foreach memory [get_cells -quiet -hierarchical -filter $sram_pattern] {
    foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {$cell in $memories ? "sram" : "register"}]
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    puts $table "$name\t$cell\t$kind\t[join $clocks ,]\t[pin_ps $pin arrival_max_rise]"
  }

  # A partition clock pin is hierarchical and has no arrival of its own, so the first cells behind it stand in.
  # They sit at the same place in every instance of the partition.
  foreach instance $partition_instances {
    set net [get_nets -quiet $instance/clk]
    if {$net eq ""} {
      puts $table "$instance/clk\t-\tpartition_pin\t-\tmissing"
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      puts $table "$instance/clk>$name\t[get_property [$pin instance] ref_name]\tpartition_pin\tclk\t[pin_ps $pin arrival_max_rise]"
    }
  }
  close $table
}

step arrivals

if {$clock_slews} {
  set table [open $out/clock_slews.tsv w]
  puts $table "pin\tcell\tslew_ps"
  foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance ref_name]
    if {$cell in $partitions} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[sta::is_clock $pin]} {
        puts $table "[get_full_name $pin]\t$cell\t[pin_ps $pin slew_max]"
      }
    }
  }
  close $table
}

step clock_slews
figure session done
close $figures
