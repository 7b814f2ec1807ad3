source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/$design/routing.tcl

open_stage $out_dir/6_global_route.odb
check_macros
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# The kit has no antenna rules, so check_antennas only records that nothing was found.
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

report_cell_counts routed
check_vt_mix
save_stage 7_routed.odb
