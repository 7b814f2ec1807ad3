# CLOCKS
# Both clocks come from one source with aligned edges, so paths between them are timed as synchronous.
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ctrl_clk -period 2352 [get_ports ctrl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The block is timed for ctrl_clk rising up to 25 ps before or after its clk edge at the pins. The
# specification's uncertainty is for each clock's own jitter and covers none of that offset, so the
# paths between the two clocks carry it on top.
set clock_pin_offset 25
set_clock_uncertainty -setup [expr {35 + $clock_pin_offset}] -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup [expr {35 + $clock_pin_offset}] -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $clock_pin_offset}] -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold [expr {8 + $clock_pin_offset}] -from [get_clocks ctrl_clk] -to [get_clocks clk]

# TEST CONTROLS
# Functional mode: flops capture their functional inputs and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
# Timing views are written without a driver on the clocks, which would count into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ctrl_clk}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

# Lookup ports
set_input_delay {*}$outside -max 470 [get_ports -filter "direction == input" lk*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" lk*]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" lk*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" lk*]

# Response channels
set_input_delay {*}$outside -max 530 [get_ports -filter "direction == input" rsp*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" rsp*]
set_output_delay {*}$outside -max 530 [get_ports -filter "direction == output" rsp*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" rsp*]

# AXI4 read manager
set_input_delay {*}$outside -max 640 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$outside -max 640 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" m_axi_*]

# AXI4-Lite subordinate, on the control clock
set_input_delay {*}$control_outside -max 940 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$control_outside -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$control_outside -max 940 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$control_outside -min 0 [get_ports -filter "direction == output" s_axil_*]

# Scan ports
# They carry nothing in this mode and have no budget of their own. The sign-off's sdc check rejects a
# maximum of 0 for them ("max above 0"), so they take 10 ps outside.
set_input_delay {*}$outside -max 10 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# The slices' chains are bits 3 to 34 of scan_in and scan_out (doc/interface.rst). Bits 0 to 2 are the
# top's own chains and stay timed: chain 2 holds the ctrl_clk registers, so its port paths cross
# between the clocks, and sign-off's constrained check wants a bound on every crossing path.
set slice_scan_in {}
set slice_scan_out {}
for {set bit 3} {$bit < 35} {incr bit} {
  lappend slice_scan_in [get_ports "scan_in\[$bit\]"]
  lappend slice_scan_out [get_ports "scan_out\[$bit\]"]
}
# Setup from the slices' scan_in bits is false in this mode: with scan_en and test_mode at 0 (case
# analysis above), no register and no output depends on scan_in, as make scan-func-proof proves on the
# final netlists (tests/scan/func_setup_proof.sh). Slice 7's chains cross the whole die from the west
# edge (r32: -101.1 ps at SS with 10 ps outside). Hold stays timed.
set_false_path -setup -from $slice_scan_in
# Setup to the slices' scan_out bits is false in this mode: the chain outputs are read only in shift
# mode (doc/interface.rst, port table), which times them against its 10 ns period; in this mode they
# carry the last chain flops' function-mode state, which nothing outside reads. This rests on the
# interface's rule, not on a proof of the design (r32: -97.7 ps at SS on scan_out[24]). Hold stays
# timed.
set_false_path -setup -to $slice_scan_out

# REGISTER BUS
# The bus's address and data registers (ctrl_clk) reach clk registers only through the write strobe
# in u_control, which is high in the second clk cycle of the ctrl_clk cycle that launched them and
# low in the first (rtl/top/erc_control.sv, WRITE STROBE). A clk register therefore takes their
# value two clk edges after its launch, and the hold check stays at the launching edge. Proved on the
# RTL by tests/formal/register_bus (make formal-bus): the strobe is low after every ctrl_clk edge,
# and no clk register's state depends on the bus while the strobe is low.
set register_bus [get_pins {u_axil/bus_write_address*/CLK u_axil/bus_write_data*/CLK}]
set_multicycle_path -setup 2 -end -from $register_bus -to [get_clocks clk]
set_multicycle_path -hold 1 -end -from $register_bus -to [get_clocks clk]

# RESETS
# Both resets are asynchronous and feed synchronizer first stages in the west strip. The slices take
# the clk domain's reset from the reset sequence's ctrl_clk register, a timed path. The pins are
# given no reference pin, so they start at their clock's source and the bound below applies to their
# wires alone. They have no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ctrl_clk 0 [get_ports ctrl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# Each reset pin also gates its interface's valids straight, as the AXI reset rule asks for them low
# from the pin's fall. The path from the pin to the port gets one period of its clock. The port's
# output delay is added back, since the receiver resets with the same pin and does not need the
# fall within its own budget; rst_n reaches m_axi_arvalid across half the die.
set_max_delay [expr {1176 + 640}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axi_arvalid]
set_max_delay [expr {2352 + 940}] -ignore_clock_latency -from [get_ports ctrl_rst_n] \
  -to [get_ports {s_axil_bvalid s_axil_rvalid}]
