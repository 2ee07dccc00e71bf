source flow/scripts/open.tcl
open_design placed

# Views are written without the drive on the ports, which would otherwise be counted into every arc.
set_drive 0 [all_inputs]

set corner $::env(VIEW_CORNER)
file mkdir $build/views
set view $build/views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# A placed partition has no clock tree yet, so the model's clock-tree path is only the wire delay of one
# unbuffered net to every register. It is dropped, and the top then times the partition with ideal clocks,
# as the partition's own run does. Views of a partition with its tree keep it.
set lines [split [read [set handle [open $view]]] "\n"]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set handle [open $view w]
puts -nonewline $handle [join $kept "\n"]
close $handle
