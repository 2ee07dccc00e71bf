# core grid
# Rails on M1 and M2, M5 straps across the rows, M6 straps to the outline as the partition's supply pins.
# The memories' clock buffers and hold buffers sit against the pin edge of the west column, at the west end of
# the channel between the columns. With the M5 straps where the pitch put them, the nearest one was 4.4 um away
# along 18 nm rails, and a BUFx12 there dropped 1.0% (the first build at 52%). The M5 straps are therefore
# aligned so that a pair stands just east of the west column's halo. pdngen places the VDD strap 0.132 um
# east of the core's left edge plus its offset, and the check after pdngen stops the stage if the pair is not
# there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set store_columns_west_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    set store_columns_west_edge [expr {max($store_columns_west_edge, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set channel_strap [expr {$store_columns_west_edge + 1.0 + 0.1}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
# the pair is VSS then VDD, 0.192 um apart, and the offset places VDD
set strap_offset [expr {fmod($channel_strap + 0.192 - $core_west - 0.132 + 5.4, 5.4)}]
set strap_offset [expr {round($strap_offset / 0.048) * 0.048}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars, reached by M5 straps over each macro.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

proc check_grid {} {
  global block dbu store_columns_west_edge
  set found {}
  set seen {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] < 100 * $dbu} continue
        set x [expr {[$wire xMin] / double($dbu)}]
        if {$x > $store_columns_west_edge && $x < $store_columns_west_edge + 10.0} {
          lappend seen [format "%s %.3f" $net $x]
        }
        if {$x > $store_columns_west_edge + 1.0 && $x < $store_columns_west_edge + 1.6} {
          lappend found $net
        }
      }
    }
  }
  if {"VDD" ni $found || "VSS" ni $found} {
    error "rcc_reqtab pdn: no full-height M5 pair within 0.6 um east of the store column's halo at [expr {$store_columns_west_edge + 1.0}] um; straps in the channel: $seen"
  }
  puts [format "result pdn channel_strap_um %.3f" [expr {$store_columns_west_edge + 1.0}]]
}
