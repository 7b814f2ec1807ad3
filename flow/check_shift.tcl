source [file dirname [file normalize [info script]]]/common.tcl

open_stage $out_dir/$::env(STAGE_DB)
read_constraints $::env(SHIFT_SDC)

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave every
# gated register out of this check. scan_en is released and timed as an input here instead. Sign-off
# holds it at 1 and times the gated registers itself.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]

check_constraints shift
