source flow/scripts/open.tcl
open_design floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl

pdngen
if {[llength [info procs check_grid]]} {
  check_grid
}

# memory pin vias
# The memories' M4 supply bars are 96 nm tall and have no layout of their own, so the M4 enclosure of each
# via onto them stands alone in the GDS at an even multiple of the M4 width, which the deck forbids (M4.W.3).
# Such an enclosure gets an M4 patch 12 nm taller on both sides, 120 nm in all.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m4_width [expr {round(0.024 * $dbu)}]
set m4_limit [expr {round(0.481 * $dbu)}]
set patch [expr {round(0.012 * $dbu)}]
set patches 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set enclosures {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set height [$box getDY]
        if {$height < $m4_limit && $height % (2 * $m4_width) == 0} {
          lappend enclosures [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin] - $patch}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax] + $patch}] [$sbox getWireShapeType]]
        }
      }
    }
    foreach enclosure $enclosures {
      lassign $enclosure x1 y1 x2 y2 shape
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M4] $x1 $y1 $x2 $y2 $shape
      incr patches
    }
  }
}
puts "result pdn_m4_patches $patches"

check_power_grid -net VDD
check_power_grid -net VSS
save_design pdn
