# request store
# Two columns of four face a shared channel in the middle of the partition, between the input registers on the
# west and the slot check and channel registers on the east. Columns abut, so no short rows form between them.
set stores [instances_of fakeregfile_128x64]
if {[llength $stores] != 8} {
  error "rcc_reqtab floorplan: expected 8 request-store memories, found [llength $stores]"
}
set store_width 8.36
set store_height 33.6
set store_channel 10.0
set column_height [expr {4 * $store_height}]
if {$column_height > $core_height} {
  error "rcc_reqtab floorplan: a column of four ($column_height um) is taller than the core ($core_height um)"
}
set x_west [expr {$core_margin + ($core_width - 2 * $store_width - $store_channel) / 2}]
set x_east [expr {$x_west + $store_width + $store_channel}]
set y_base [expr {$core_margin + ($core_height - $column_height) / 2}]
set y_base [expr {$core_margin + round(($y_base - $core_margin) / 0.27) * 0.27}]
foreach inst [lrange $stores 0 3] step {0 1 2 3} {
  place_memory $inst $x_west [expr {$y_base + $step * $store_height}] MY
  keep_pin_side_free $inst [expr {$store_channel / 2}]
}
foreach inst [lrange $stores 4 7] step {0 1 2 3} {
  place_memory $inst $x_east [expr {$y_base + $step * $store_height}] R0
  keep_pin_side_free $inst [expr {$store_channel / 2}]
}

# pins
# Requests and responses enter on the west edge. The open channel leaves at the north-east corner toward the
# upper bank row and the fragment channel at the south-east corner toward the lower row. The clock enters at
# the middle of the east edge, next to the root of the top's tree, with the other top signals around it.
set west {}
set north_east {}
set south_east {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} continue
  switch -glob $name {
    req_* - rsp_* {lappend west $name}
    open_* {lappend north_east $name}
    frag_* {lappend south_east $name}
    default {lappend east $name}
  }
}
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north_east -region right:[expr {$middle + 20}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names $south_east -region right:1-[expr {$middle - 20}]
set half [expr {[llength $east] / 2}]
set_io_pin_constraint -pin_names [lrange $east 0 [expr {$half - 1}]] -region right:[expr {$middle - 18}]-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [lrange $east $half end] -region right:[expr {$middle + 1}]-[expr {$middle + 18}]
set_io_pin_constraint -pin_names clk -region right:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 1.0
