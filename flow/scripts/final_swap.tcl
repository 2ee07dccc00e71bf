# flavor swaps chosen by the final stage, applied to the database as it was saved before extraction
set build $::env(BUILD_DIR)
read_db $build/final.odb
set block [ord::get_db_block]
set handle [open $build/reports/final_flavor_swaps.txt]
set lines [split [read $handle] "\n"]
close $handle
set count 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "final_swap: cannot swap $name to $master"
  }
  $inst swapMaster $twin
  incr count
}
puts "result final_swap cells $count"
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/final.v
