# floorplan
set utilization 0.54
set core_height 53.73
set core_margin 1.08
set growth 0.22

# routing and supply
set top_routing_layer M6
set supply_pin_layer M6

# scan
set scan_ports {0 1}
