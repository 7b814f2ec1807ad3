# S1 LOOP
# The tag read, the compare, the match against the miss table and the allocation must finish in the
# tag read's own cycle. This path is held to 60 ps of slack at placement.
proc report_key_paths {stage} {
  global report_dir
  set from [get_cells u_tag_ram/u_macro]
  set to [get_cells -hierarchical u_control/u_miss_table/*]
  set file $report_dir/s1_loop_$stage.txt
  report_checks -from $from -to $to -path_delay max -group_path_count 3 -fields {slew cap fanout} > $file
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {![llength $ends]} {
    error "no path from the tag array to the miss table registers"
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set verdict [expr {$slack >= 60.0 ? "meets" : "MISSES"}]
  set line [format "%s S1 loop (tag read data to miss table registers): worst slack %.1f ps, %s the 60 ps target" \
    $stage $slack $verdict]
  puts $line
  set handle [open $file a]
  puts $handle $line
  close $handle
}
