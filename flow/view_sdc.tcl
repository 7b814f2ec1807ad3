source [file dirname [file normalize [info script]]]/common.tcl

# The flow SDC takes its port reference registers from the extracted clock tree, so the SPEF is read
# before it, and again after it for the output loads.
open_stage $out_dir/8_eco.odb
set ::clock_tree_built 1
read_spef $out_dir/$design.spef
read_constraints $::env(SDC)
read_spef $out_dir/$design.spef

# SLACKS
# The worst setup and hold slack of the whole design, through every port and at every register data
# pin, at the slow corner.
set slacks {}
foreach {check delay} {setup max hold min} {
  lappend slacks [list design_worst_$check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  lappend slacks [list design_total_$check [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}
set ports {}
foreach port [get_ports *] { lappend ports [list [get_full_name $port] $port] }
set data_pins {}
foreach pin [all_registers -data_pins] { lappend data_pins [list [get_full_name $pin] $pin] }
foreach entry [concat [lsort -index 0 $ports] [lsort -index 0 $data_pins]] {
  lassign $entry name object
  lappend slacks [list $name [get_property $object slack_max] [get_property $object slack_min]]
}
set counts "[llength $ports] ports and [llength $data_pins] register data pins"

proc same_value {first second} {
  if {$first eq $second} {
    return 1
  }
  if {[string is double -strict $first] && [string is double -strict $second]} {
    return [expr {abs($first - $second) < 0.01}]
  }
  return [expr {$first eq $second}]
}

# WRITE
# The written SDC holds every value resolved, and its slacks are kept for the check below.
if {$::env(VIEW_STEP) eq "write"} {
  write_sdc -no_timestamp -digits 4 $::env(VIEW_SDC)
  set handle [open $::env(VIEW_SLACKS) w]
  foreach line $slacks { puts $handle [join $line " "] }
  close $handle
  puts "view sdc: [file tail $::env(VIEW_SDC)] written, slacks kept at $counts"
  exit
}

# CHECK
# The written SDC, read alone, must give the slacks of the flow SDC.
set handle [open $::env(VIEW_SLACKS)]
set expected [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $expected] != [llength $slacks]} {
  error "[file tail $::env(SDC)]: [llength $slacks] slack lines against [llength $expected] from the flow SDC"
}
set differences {}
foreach want $expected got $slacks {
  set same [expr {[lindex $want 0] eq [lindex $got 0] && [llength $want] == [llength $got]}]
  foreach first [lrange $want 1 end] second [lrange $got 1 end] {
    if {!$same || ![same_value $first $second]} { set same 0 }
  }
  if {!$same} { lappend differences "$got (flow SDC: $want)" }
}
if {[llength $differences]} {
  error "[file tail $::env(SDC)]: [llength $differences] slacks differ from the flow SDC's, first: [lrange $differences 0 4]"
}
puts "view sdc: [file tail $::env(SDC)] gives the flow SDC's slacks at $counts and the design's worst and total"
