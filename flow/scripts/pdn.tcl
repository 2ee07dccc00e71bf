source flow/scripts/open.tcl
open_design floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/pdn.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_design pdn
