source flow/scripts/open.tcl
open_design synth
set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# cell area with the scan flops that replace plain ones
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set std_area [expr {$std_area + $area}]
}
puts [format "result std_area_um2 %.1f macro_area_um2 %.1f" $std_area $macro_area]

# outline
# A partition keeps the height that the top is built around and takes its width from the placed area at the
# utilization target. Growth is what taps and placement repair add to the synthesized cells.
if {$level ne "rcc_top"} {
  set core_area [expr {($std_area * (1.0 + $growth) + $macro_area) / $utilization}]
  set core_width [snap [expr {$core_area / $core_height}] 0.216]
  set core_height [snap $core_height 0.27]
} else {
  source flow/rcc_top/outline.tcl
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "result die_um %.3f x %.3f core_um %.3f x %.3f" $die_width $die_height $core_width $core_height]

# macros, keep-outs and pins by level
proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# A soft blockage on the pin side keeps the global placer out and leaves room for about five hold buffers on
# each input, which legalisation may use later. The other sides get the rows' own halo.
proc keep_pin_side_free {inst depth} {
  set box [$inst getBBox]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($depth * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set keep [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set keep [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  $keep setSoft
}

source flow/$level/floorplan.tcl

# taps and end caps; rows are cut 1 um around each macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

save_design floorplan
