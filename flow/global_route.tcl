source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl

open_stage $out_dir/5_cts.odb
check_macros
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINTS
# Port budgets count from the register nearest the mean clock arrival as the SDC is read, so the
# tree gets the tree stage's wire estimates first; without any, its arrivals are cell delays alone.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)

# CLOCK WIRE RULES
# The tree builder gives its upper clock nets double spacing. With the rule the global router keeps
# dropping it net by net in rounds of overflow passes, which ran for over 20 minutes on the slice, so
# every clock net is routed on default rules.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  incr ndr_nets
}
puts "clock wire rules: removed from $ndr_nets nets"

# GLOBAL ROUTE
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow is allowed, with ten rounds to reroute it. In r11 three rounds left nets routed straight
# over the tag and metadata arrays (capacity 0), which the detailed router can only short against
# the macros.
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# REPAIR ON ROUTED ESTIMATES
repair_design
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
# Delay cells are free for hold repair only, where the design lists them.
if {[info exists hold_cells]} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
if {[info exists hold_cells]} { set_dont_use $hold_cells }
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/congestion_repaired.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
global_connect
check_supplies 0
report_stage_timing global_route_repaired
if {[file exists $flow_dir/$design/paths.tcl]} {
  source $flow_dir/$design/paths.tcl
  report_key_paths global_route
}
save_stage 6_global_route.odb
