# bank clock pin swaps chosen by the ECO stage, made on the database as it was written before extraction
set build $::env(BUILD_DIR)
read_db $build/eco.odb
set block [ord::get_db_block]
set handle [open $build/reports/eco_bank_pin_swaps.txt]
set lines [split [read $handle] "\n"]
close $handle
set count 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco_swap: cannot swap $name to $master"
  }
  $inst swapMaster $twin
  incr count
}
puts "result eco_swap cells $count"
write_db $build/eco.odb
