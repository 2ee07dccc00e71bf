# memories along the south edge
# Tags sit west of the lines. Each pair faces a shared channel, so every pin edge looks at the logic that
# drives it and backs abut across a 2 um gap with no rows.
set tags [instances_of fakeram7_64x28]
set lines [instances_of fakeregfile_128x64]
if {[llength $tags] != 4 || [llength $lines] != 2} {
  error "rcc_bank floorplan: expected 4 tag and 2 line memories, found [llength $tags] and [llength $lines]"
}
set tag_channel 6.0
set line_channel 10.0
set back_gap 2.0
set tag_width 14.63
set line_width 8.36

set x $core_margin
set y $core_margin
foreach {west east} $tags {
  place_memory $west $x $y MY
  set x [expr {$x + $tag_width + $tag_channel}]
  place_memory $east $x $y R0
  set x [expr {$x + $tag_width + $back_gap}]
}
lassign $lines west east
place_memory $west $x $y MY
set x [expr {$x + $line_width + $line_channel}]
place_memory $east $x $y R0
set x [expr {$x + $line_width}]
if {$x > $core_margin + $core_width - 10.0} {
  error "rcc_bank floorplan: the memory row ($x um) does not fit the core width ($core_width um)"
}

foreach inst $tags {
  keep_pin_side_free $inst [expr {$tag_channel / 2}]
}
foreach inst $lines {
  keep_pin_side_free $inst [expr {$line_channel / 2}]
}

# pins
# Inputs enter in the west half of the north edge and outputs leave from the east half, so that data flows
# west to east. The clock enters at the middle of the south edge.
set half [expr {$die_width / 2}]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $inputs -region top:1-[expr {$half - 1}]
set_io_pin_constraint -pin_names $outputs -region top:[expr {$half + 1}]-[expr {$die_width - 1}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$half - 1}]-[expr {$half + 1}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 -corner_avoidance 1.0
