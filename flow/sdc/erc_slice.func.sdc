# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Functional mode: flops capture their functional inputs and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer drives the slice reset.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM macro has only a typical view, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Timing views are written without a driver on the clock, which would count into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PORT BUDGETS
# Derived from the top's budgets in doc/budgets.rst, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request ports, from the north strip registers
set request_inputs [get_ports -filter "direction == input" {req0_* req1_*}]
set_input_delay {*}$outside -max 200 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 200 [get_ports {req0_credit req1_credit}]
set_output_delay {*}$outside -min 0 [get_ports {req0_credit req1_credit}]

# Response channel, through buffers to the top's rsp ports
set response_outputs [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$outside -max 600 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 600 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# Miss requests and fills, to and from the south strip registers
set_output_delay {*}$outside -max 200 [get_ports {miss_valid miss_addr* miss_beats* fill_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_addr* miss_beats* fill_credit*}]
set_input_delay {*}$outside -max 200 [get_ports {miss_credit fill_valid fill_data* fill_error}]
set_input_delay {*}$outside -min 0 [get_ports {miss_credit fill_valid fill_data* fill_error}]

# Status and flush, to and from the top's control
set_output_delay {*}$outside -max 600 [get_ports {idle sweeping stat_hit stat_miss}]
set_output_delay {*}$outside -min 0 [get_ports {idle sweeping stat_hit stat_miss}]
set_input_delay {*}$outside -max 600 [get_ports flush_start]
set_input_delay {*}$outside -min 0 [get_ports flush_start]

# Scan ports, to and from the neighbouring chain ends
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous and feeds only the first synchronizer stage. It is given no reference pin, so it
# starts at the clock source and the bound below applies to its wire alone. It has no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 150 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
