source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
set block [ord::get_db_block]

# RVT for the hold swaps below
if {$level ne "rcc_top"} {
  source flow/scripts/rvt.tcl
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_rvt_liberty $platform $corners
}

set_wire_rc -clock -layer M5
file mkdir $build/reports

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# memory bar vias
# The memories have no layout, so each 96 nm M4 supply bar exists only where sign-off draws the memory from
# its LEF pins. The power stage's vias onto a bar have an M4 enclosure of the bar's height, an even multiple of
# the M4 width (M4.W.3 in the top, which draws no bar inside a partition), and its 120 nm patches stick out of
# the bar (M4.AUX.3 in the partition's own run). The patches are taken off, and each such via is replaced by
# one row of cuts with a 72 nm enclosure that lies inside the bar.
set dbu [$block getDbUnitsPerMicron]
set patch_height [expr {round(0.120 * $dbu)}]
set m4_width [expr {round(0.024 * $dbu)}]
set m4_limit [expr {round(0.481 * $dbu)}]
set enclosure [expr {round(0.024 * $dbu)}]
set memories {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend memories [$inst getBBox]
  }
}
proc over_memory {sbox memories} {
  foreach box $memories {
    if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set patches {}
set bar_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![over_memory $sbox $memories]} continue
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "M4" && [$sbox getDY] == $patch_height} {
          lappend patches $sbox
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || ![$via hasParams] || [[[$via getViaParams] getBottomLayer] getName] ne "M4"} continue
      foreach box [$via getBoxes] {
        set height [$box getDY]
        if {[[$box getTechLayer] getName] eq "M4" && $height < $m4_limit && $height % (2 * $m4_width) == 0} {
          lappend bar_vias [list $swire $sbox $via]
          break
        }
      }
    }
  }
}
foreach sbox $patches {
  odb::dbSBox_destroy $sbox
}
set single {}
foreach bar_via $bar_vias {
  lassign $bar_via swire sbox via
  set name [$via getName]
  if {![dict exists $single $name]} {
    set params [$via getViaParams]
    $params setNumCutRows 1
    $params setYBottomEnclosure $enclosure
    $params setYTopEnclosure 0
    set replacement [odb::dbVia_create $block ${name}_single]
    $replacement setViaGenerateRule [$via getViaGenerateRule]
    $replacement setViaParams $params
    dict set single $name $replacement
  }
  lassign [$sbox getViaXY] x y
  set shape [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire [dict get $single $name] $x $y $shape
}
puts "result final memory_bar_patches_removed [llength $patches] bar_vias_replaced [llength $bar_vias]"

# The router's patches live only in the database until extraction, so both files are written first.
save_design final
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/final.v

# parasitics
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
# the port budgets count from the mean clock arrival, which is known only on the extracted wires
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

report_corner_slack final_routed

# last violations
# Every signal wire is routed again after the ECO stage's repair, and the new wires can leave a few paths a
# few ps short (bank_route_9: 1.1 ps of setup on one path, 0.4 ps of hold at one input). Cells of such a path
# only change flavor, LVT to SLVT for setup, and SLVT to LVT or else, for a buffer or delay cell, LVT to RVT
# for hold, which keeps their footprint and pins, so no wire changes and the extraction stands. The kit's RVT
# half adders and XOR cells have other timing arcs at FF than at SS (STA-1111), so only buffers and delay
# cells become RVT. The layout differs slightly from one host to another, so a fill input whose path is all
# LVT delay cells can be short on one host alone. The swaps are written to a file and made by a second
# session on the database saved before extraction, since a database written after extraction has other
# wires. The top is left out, because with both corners loaded its hold between clk and clk_reg reads up to
# 250 ps worse than it is.
proc flavor_twin {master from to} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_$from $name] || [string match SDF* $name] || [string match ICG* $name] || [string match DFF* $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [regsub "_$from\$" $name "_$to"]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    # a port's properties crash this session's timer
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $pin is_clock] == 0 && [get_full_name $cell] ni [lmap c $cells {get_full_name $c}]} {
      lappend cells $cell
    }
  }
  return $cells
}
proc worst_setup_through {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    foreach path_end [find_timing_paths -path_delay max -through $pin -corner slow] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}
# margins in ps, the constraints' unit
set setup_margin 3.0
set hold_margin 2.0
set swapped_setup 0
set swapped_hold 0
set swaps {}
# Paths are read in full before any swap, since a swap invalidates the paths found before it.
for {set round 0} {$round < 6 && $level ne "rcc_top"} {incr round} {
  set changed 0
  set setup_cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    lappend setup_cells {*}[path_cells $path_end]
  }
  set hold_cells {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      lappend hold_cells {*}[path_cells $path_end]
    }
  }
  foreach cell $setup_cells {
    set twin [flavor_twin [[sta::sta_to_db_inst $cell] getMaster] L SL]
    if {$twin ne ""} {
      replace_cell $cell [$twin getName]
      dict set swaps [[sta::sta_to_db_inst $cell] getName] [$twin getName]
      incr swapped_setup
      set changed 1
    }
  }
  foreach cell $hold_cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set twin [flavor_twin $master SL L]
    if {$twin eq "" && [regexp {^(BUF|HB)} [$master getName]]} {
      set twin [flavor_twin $master L R]
    }
    if {$twin ne "" && [worst_setup_through $cell] > 30.0} {
      replace_cell $cell [$twin getName]
      dict set swaps [[sta::sta_to_db_inst $cell] getName] [$twin getName]
      incr swapped_hold
      set changed 1
    }
  }
  if {!$changed} break
}
puts "result final flavor_swaps setup $swapped_setup hold $swapped_hold"
set handle [open $build/reports/final_flavor_swaps.txt w]
dict for {name master} $swaps {
  puts $handle [list $name $master]
}
close $handle
if {[dict size $swaps]} {
  exec openroad -no_init -exit flow/scripts/final_swap.tcl >@ stdout 2>@ stderr
}

report_figures final
report_hold_buffers final
report_clock_tree final
report_slack final
report_corner_slack final
report_clock_skew -digits 1 > $build/reports/final_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
