source flow/scripts/open.tcl
open_design scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFHQN* TIEHI* TIELO*}

# global placement
# The density leaves the rows about 12 points above the level's own cell share.
set free_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$free_area + double([$core dx]) * [$core dy] / $dbu / $dbu}]
set density [expr {min(0.75, $cell_area / $free_area + 0.12)}]
global_placement -timing_driven -routability_driven -density $density

report_figures global
save_design global
