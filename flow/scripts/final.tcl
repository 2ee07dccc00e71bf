source flow/scripts/open.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_design [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
file mkdir $build/reports

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# The router's patches live only in the database until extraction, so both files are written first.
save_design final
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $build/final.v

# parasitics
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
# the port budgets count from the mean clock arrival, which is known only on the extracted wires
read_sdc constraints/$level.sdc
source $platform/setRC.tcl

report_figures final
report_hold_buffers final
report_clock_tree final
report_slack final
report_corner_slack final
report_clock_skew -digits 1 > $build/reports/final_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build/reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
