if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "rcc_top.sdc: SIGNOFF_MODE is not set"
}
if {$mode ni {func shift}} {
  error "rcc_top.sdc: unknown mode $mode"
}

# core clock
set period [dict get {func 1250 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]

# register clock
# clk_reg is cut from clk by the divider's clock gate and timed as synchronous to it. In func the gate opens
# on every second cycle (edges 1, 2 and 5 of clk). In shift test_mode holds it open, so clk_reg follows clk.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_gate_reg*]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
if {$mode eq "func"} {
  # generated clock on the divider gate's output, a pin inside the design
  create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} $divider_output
} else {
  # generated clock on the divider gate's output, which passes clk unchanged in shift
  create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 1 $divider_output
}

set_clock_uncertainty -setup 40 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# scan enable is 0 in func and 1 in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
# test mode is 0 in func and 1 in shift, where it holds every clock gate open
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the buffer memories have a typical view only, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_register [at_mean_arrival clk_reg]

# core interfaces on clk
if {$mode eq "func"} {
  set budgets {rsp_* 500 req_* 625 cpl_* 560 spill_* 680 fill_* 680}
} else {
  set budgets {rsp_* 2500 req_* 2500 cpl_* 2500 spill_* 2500 fill_* 2500}
}
set named {}
foreach {pattern budget} $budgets {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
  lappend named {*}$inputs {*}$outputs
}

# register interface on clk_reg
set budget [dict get {func 1250 shift 2500} $mode]
set inputs [get_ports axil_* -filter "direction == input"]
set outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$outside_register -max $budget $inputs
set_input_delay {*}$outside_register -min 0 $inputs
set_output_delay {*}$outside_register -max $budget $outputs
set_output_delay {*}$outside_register -min 0 $outputs
lappend named {*}$inputs {*}$outputs

# reset, clock phase and scan on clk
set budget [dict get {func 625 shift 2500} $mode]
set inputs {}
foreach port $data_inputs {
  if {$port ni $named} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {$port ni $named} {
    lappend outputs $port
  }
}
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
