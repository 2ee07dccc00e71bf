source flow/scripts/open.tcl
set ::clock_tree_built 1
read_db $build/final.odb

# RVT, where the final stage's hold swaps chose it
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] ne "NULL"} {
  source flow/scripts/rvt.tcl
  read_rvt_liberty $platform $corners
}

# constraints without drivers
# write_timing_model would count the driving cell of the clock port into every arc, so the views are
# written from a copy of the constraints without set_driving_cell.
file mkdir $build/views
set handle [open constraints/$level.sdc]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $build/views/${level}_views.sdc w]
foreach line $lines {
  if {![string match *set_driving_cell* $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $build/views/${level}_views.sdc
source $platform/setRC.tcl
read_spef $build/final.spef

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
report_slack views_$corner

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
  write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/views/$level.v
  file copy -force $build/final.spef $build/views/$level.spef
}
