# CLOCK ARRIVALS BY STAGE
# Each stage writes the mean clock arrival of every register, by clock and corner, and by band of
# the die (eight columns, north and south halves), so that the tree stage's and the global route's
# estimates can be set against the extracted wires of the final stage, band by band.
proc report_key_paths {stage} {
  global report_dir
  if {![info exists ::clock_tree_built]} {
    puts "$stage: clocks are ideal, no clock arrivals reported"
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set middle [expr {double([$die yMax]) / $dbu / 2.0}]
  set columns 8

  sta::worst_slack_cmd max
  set lines {}
  foreach clock {clk ctrl_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { error "clock arrivals: $clock reaches no register at $stage" }
    dict for {corner mean} $means {
      lappend lines [format "%s %s %s mean %.1f ps over %d registers" $stage $clock $corner \
        [expr {1e12 * $mean}] [dict size $pins]]
    }

    set sums {}
    dict for {pin -} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} continue
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set column [expr {min($columns - 1, int(double($x) / $dbu / ($width / $columns)))}]
      set half [expr {double($y) / $dbu < $middle ? "south" : "north"}]
      dict for {corner time} [dict get $rising $name] {
        dict lappend sums [list $corner $column $half] $time
      }
    }
    foreach key [lsort [dict keys $sums]] {
      lassign $key corner column half
      set times [dict get $sums $key]
      lappend lines [format "%s %s %s column %d %s mean %.1f ps over %d registers" $stage $clock $corner \
        $column $half [expr {1e12 * [::tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }

  set handle [open $report_dir/clock_arrivals_$stage.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lsearch -all -inline -not $lines "* column *"] \n]
}
