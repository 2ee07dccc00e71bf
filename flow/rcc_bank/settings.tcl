# floorplan
set utilization 0.545
# 189 rows keep the top about three times as wide as tall
set core_height 51.03
set core_margin 1.08
set growth 0.01

# routing and supply
set top_routing_layer M6
set supply_pin_layer M6

# scan
set scan_ports {0 1}
