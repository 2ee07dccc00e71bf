source flow/scripts/open.tcl
open_design pdn
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# scan_replace fails on this kit, so each DFFHQN is swapped for the SDFH of its drive by hand. Scan flops are
# LVT whatever flavor synthesis chose. SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_\w+$} [[$inst getMaster] getName] -> drive]} continue
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "result scan_flops $swapped"

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left]} {
  error "scan: flops without a scan twin: [join [lrange $left 0 9] {, }]"
}

global_connect
report_figures scan
save_design scan
