if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "rcc_bank.sdc: SIGNOFF_MODE is not set"
}
if {$mode ni {func shift}} {
  error "rcc_bank.sdc: unknown mode $mode"
}

# core clock
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable is 0 in func and 1 in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
# test mode is 0 in func and 1 in shift, where it holds every clock gate open
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

# partition boundary
# An input reaches its capturing register within 20% of the period, setup included.
# An output leaves its register and reaches the pin within 25% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$period - $period / 5}] $data_inputs
set_output_delay {*}$outside -max [expr {round($period - $period / 4.0)}] [all_outputs]

# boundary hold
# Inputs tolerate data that change at the mean clock arrival.
# Outputs hold 70 ps past the mean arrival once the 10 ps hold uncertainty is added to -60. That covers the
# 50 ps between the mean arrivals of two levels and the receiver's own uncertainty, so the top needs no hold buffers.
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -min -60 [all_outputs]

# inputs from the request table
# The request table's outputs hold 70 ps past its mean arrival, and the mean arrivals of the two levels lie
# within 50 ps, so the open and fragment inputs take data that change 20 ps after this partition's mean
# arrival. At 0 they took two delay cells each (125 ps at SS) and missed setup by 16.7 ps (bank_route_4).
set_input_delay {*}$outside -min 20 [get_ports {open_valid open_data[*] frag_valid frag_data[*]}]
