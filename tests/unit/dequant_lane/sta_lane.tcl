foreach lib [concat merged_cells.lib [glob lib/*SEQ*.lib]] {
  read_liberty $lib
}
read_verilog erc_dequant_lane.v
link_design erc_dequant_lane

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
# inputs come from the slice's S3 register, the result goes to its output register
set_input_delay 60 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

foreach stage {d1 d2 result} from {input d1 d2} {
  if {$from == "input"} {
    set start [delete_from_list [all_inputs] [get_ports clk]]
  } else {
    set start [get_cells ${from}_*_reg*]
  }
  puts "STAGE $from -> $stage"
  report_checks -from $start -to [get_cells ${stage}*_reg*] -format end -group_path_count 1
}
report_checks -path_delay max -digits 1
report_wns
report_tns
