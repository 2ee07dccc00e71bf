source $::env(VIEWS_CHECK_INPUTS)

# Each phase is announced, so that views_check.py can tell the kit's own warnings from those of the views.
proc phase {name} {
  puts "views_check: phase $name"
  flush stdout
}

proc attempt {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "views_check: error $name: $message"
    flush stdout
    return 0
  }
  return 1
}

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc write_ports {path} {
  set ports {}
  foreach port [get_ports *] {
    lappend ports "[get_full_name $port]\t[get_property $port direction]"
  }
  write_lines $path $ports
}

proc port_bits {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $ports finish
  return $names
}

proc library_names {} {
  set names {}
  foreach library [get_libs -quiet *] {
    lappend names [get_name $library]
  }
  return $names
}

proc read_kit {corner_libraries} {
  foreach {corner libraries} $corner_libraries {
    foreach library $libraries {
      if {$corner eq "-"} {
        read_liberty $library
      } else {
        read_liberty -corner $corner $library
      }
    }
  }
}

switch $step {
  abstract {
    phase kit
    read_lef $tech_lef

    phase lef
    if {[attempt lef {read_lef $level_lef}]} {
      set master [[ord::get_db] findMaster $level]
      if {$master eq "NULL"} {
        puts "views_check: error lef: no macro $level in $level_lef"
      } else {
        set pins {}
        foreach term [$master getMTerms] {
          lappend pins "[$term getName]\t[$term getSigType]"
        }
        write_lines $out/lef_pins.txt $pins
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        puts [format "views_check: macro %s %.3f %.3f" $level [expr {double([$master getWidth]) / $dbu}] \
          [expr {double([$master getHeight]) / $dbu}]]
      }
    }

    define_corners {*}[dict keys $level_libraries]
    foreach {corner library} $level_libraries {
      phase "liberty $corner"
      set known [library_names]
      if {[attempt "liberty $corner" {read_liberty -corner $corner $library}]} {
        set cell ""
        foreach name [library_names] {
          if {$name ni $known} {
            set cell [lindex [get_lib_cells -quiet $name/$level] 0]
          }
        }
        if {$cell eq ""} {
          puts "views_check: error liberty $corner: no cell $level in $library"
        } else {
          write_lines $out/liberty_pins_$corner.txt [port_bits $cell]
        }
      }
    }
  }

  link {
    phase kit
    foreach lef [list $tech_lef {*}$cell_lefs] {
      read_lef $lef
    }
    define_corners {*}[dict keys $kit_libraries]
    read_kit $kit_libraries

    phase "partition views"
    foreach lef $partition_lefs {
      attempt "partition lef" {read_lef $lef}
    }
    attempt "partition liberty" {read_kit $partition_libraries}

    phase link
    if {[attempt "link" {read_verilog $netlist; link_design $level}]} {
      write_ports $out/ports.txt
      puts "views_check: instances [llength [get_cells -hierarchical *]]"
    }
  }

  sdc {
    phase kit
    read_kit $kit_libraries

    phase "partition views"
    attempt "partition liberty" {read_kit $partition_libraries}

    phase link
    if {[attempt "link" {read_verilog $netlist; link_design $level}]} {
      write_ports $out/ports.txt
      if {$spef ne ""} {
        phase spef
        attempt "spef" {read_spef $spef}
      }
      phase "sdc $mode"
      if {[attempt "sdc $mode" {read_sdc $sdc}]} {
        # a first timing update, whose warnings count as the SDC's
        attempt "sdc $mode timing" {sta::worst_slack_cmd max}
      }
    }
  }
}

phase end
