# floorplan
set strip_north 20.0
set strip_south 20.0
set strip_east 40.0
set channel 12.0
# rows west of the request table for the buffers of the request and response ports
set port_column 4.32
set core_margin 1.08

# routing and supply
set top_routing_layer M7
set supply_pin_layer M9

# scan
# The top's own chains use the last two scan ports, one for clk and one for clk_reg registers.
set scan_ports {10 11}
set register_clock_gate u_clock_gate_reg

# placement
# The top leaves out optimize_mirroring. The command keeps its nets in a table keyed by their addresses and
# sorts them by wirelength, ties in table order, so two runs of the placed stage on the same database
# mirrored 10,072 and 10,071 cells (top_repeat_1) and every later stage followed the difference. It gained
# 0.7% of wirelength here.
proc optimize_mirroring {args} {
  puts "result mirroring skipped"
}
