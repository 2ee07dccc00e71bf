# a period far below the path from u_a to u_b, so setup must fail
create_clock -name clk -period 100 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
