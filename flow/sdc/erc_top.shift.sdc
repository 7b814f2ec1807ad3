# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The same offset of up to 25 ps between the two clocks at the pins as in function.
set clock_pin_offset 25
set_clock_uncertainty -setup [expr {35 + $clock_pin_offset}] -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup [expr {35 + $clock_pin_offset}] -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $clock_pin_offset}] -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold [expr {8 + $clock_pin_offset}] -from [get_clocks ctrl_clk] -to [get_clocks clk]

# TEST CONTROLS
# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ctrl_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# A fifth of the shift period on every data port, against the clock of its interface.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]
set clock_inputs {}
set control_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {scan_en test_mode rst_n ctrl_rst_n}} continue
  if {[string match s_axil_* $name]} {
    lappend control_inputs $port
  } else {
    lappend clock_inputs $port
  }
}
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set clock_outputs {}
foreach port [all_outputs] {
  if {![string match s_axil_* [get_full_name $port]]} { lappend clock_outputs $port }
}
set_input_delay {*}$outside -max 2000 $clock_inputs
set_input_delay {*}$outside -min 0 $clock_inputs
set_output_delay {*}$outside -max 2000 $clock_outputs
set_output_delay {*}$outside -min 0 $clock_outputs
set_input_delay {*}$control_outside -max 2000 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 2000 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs
