source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/settings.tcl

open_stage $out_dir/2_pdn.odb
check_macros
check_supplies 0

read_constraints $::env(SDC)
check_constraints func
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL PLACEMENT
# The placer's routability passes are left out. Its congestion estimate read about 19% of tiles
# overflowed, while a trial global route of the same floorplan placed without them found no
# overflow at 27% use of M2 to M5, so the passes only cost time.
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# SCAN CHAINS
source $flow_dir/scan.tcl
scan_report [scan_stitch $scan_chains]
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
repair_electrical 1
estimate_parasitics -placement

check_supplies 0
check_constraints func
report_stage_timing global
if {[file exists $flow_dir/$design/paths.tcl]} {
  source $flow_dir/$design/paths.tcl
  report_key_paths global
}
report_cell_counts global
save_stage 3_place_global.odb
