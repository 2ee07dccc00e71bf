# floorplan
# The request table spans the top's full core height: two bank rows, the channel between them and both strips.
# It is one row shorter, because the top places macros on a 48 nm grid that can lift it by up to 0.048 um.
set utilization 0.52
set core_margin 1.08
set core_height [expr {2 * (51.03 + 2 * $core_margin) + 12.0 + 2 * 20.0 - 2 * $core_margin - 0.27}]
set growth 0.07

# routing and supply
set top_routing_layer M6
set supply_pin_layer M6

# scan
set scan_ports {0 1}
