source [file dirname [file normalize [info script]]]/platform.tcl

# The kit's SS tables repeat some arcs on output pins.
suppress_msg 1212
# The kit's RVT FF SIMPLE file is a later release whose XOR and half-adder arcs carry other conditions.
suppress_msg 1111

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

# INPUTS
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF CORNER MODE SDC REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set absent {}
foreach name {TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    lappend absent "$name $::env($name)"
  }
}
if {[llength $absent]} {
  fail "missing or empty: [join $absent {, }]"
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  fail "CORNER is $corner, not slow or fast"
}
if {$mode ni {func shift}} {
  fail "MODE is $mode, not func or shift"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set prefix $report_dir/${corner}_$mode

# LIBERTY
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
  read_liberty $lib
}
read_liberty $sram_lib

# NETLISTS
# No Liberty view of the slice is read, so every slice instance links to the slice netlist.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
# Tap and filler cells have no Liberty view and become empty black boxes. A black box with pins
# would cut paths silently, so it stops the run.
suppress_msg 198
link_design erc_top
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances have no timing view, first: [lrange $missing 0 4]"
}
set slices [get_cells -filter "ref_name == erc_slice" *]
if {![llength $slices]} {
  fail "erc_top holds no instance of erc_slice"
}

# PARASITICS
# The slice SPEF names its nets relative to the slice, so it is read once under every instance.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
set text [sta::redirect_string_end]
set problems [regexp -all -line -inline {^.*(?:Warning|Error).*$} $text]
if {[llength $problems]} {
  puts [join [lrange $problems 0 19] "\n"]
  fail "the SPEF files do not match the netlists: [llength $problems] messages, first: [lindex $problems 0]"
}

# CONSTRAINTS
# The SDC takes the port reference registers from the propagated tree once this is set.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  fail "reading $::env(SDC): $message"
}
set problems [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
if {[llength $problems]} {
  fail "$::env(SDC): [llength $problems] constraint messages, first: [lindex $problems 0]"
}

# REPORTS
set paths_options {-group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 1}
report_checks -path_delay max {*}$paths_options > ${prefix}_setup.txt
report_checks -path_delay min {*}$paths_options > ${prefix}_hold.txt
report_clock_skew -setup -digits 1 > ${prefix}_skew.txt
report_clock_skew -hold -digits 1 >> ${prefix}_skew.txt
report_parasitic_annotation -report_unannotated > ${prefix}_parasitics.txt

set empty {}
foreach kind {setup hold skew parasitics} {
  set file ${prefix}_$kind.txt
  if {![file exists $file] || [file size $file] == 0} { lappend empty [file tail $file] }
}
foreach kind {setup hold} {
  set handle [open ${prefix}_$kind.txt]
  set text [read $handle]
  close $handle
  if {![string match "*slack*" $text]} { lappend empty "[file tail ${prefix}_$kind.txt] (no path)" }
}

# UNANNOTATED NETS
# A driver without a load has no delay to annotate and is not counted. A partially annotated
# driver always counts.
set handle [open ${prefix}_parasitics.txt]
set text [read $handle]
close $handle
set section ""
set dangling 0
set unannotated {}
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      lappend unannotated $name
      continue
    }
    set pin [sta::get_port_pin $port]
  }
  set net [$pin net]
  set loads 0
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} { incr loads }
    }
    $pins finish
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr dangling
  }
}

# Up to one net in ten thousand may lack parasitics. A SPEF that misses a whole instance, or a
# netlist edited after extraction, leaves thousands.
set nets [llength [get_nets -hierarchical *]]
set allowance [expr {$nets / 10000}]

# FIGURES
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
set setup_skew [sta::worst_clock_skew -setup]
set hold_skew [sta::worst_clock_skew -hold]
# An unconstrained session reports an infinite slack.
if {$setup_slack > 1.0 || $hold_slack > 1.0} {
  lappend empty "no constrained path"
}
set setup_slack [sta::time_sta_ui $setup_slack]
set hold_slack [sta::time_sta_ui $hold_slack]

set figures [format "setup WNS %.1f ps, TNS %.1f ps, %d violating; hold WNS %.1f ps, TNS %.1f ps, %d violating; skew setup %.1f ps, hold %.1f ps; %d unannotated nets (allowance %d, %d dangling drivers left out)" \
  $setup_slack $setup_tns $setup_violations $hold_slack $hold_tns $hold_violations \
  $setup_skew $hold_skew [llength $unannotated] $allowance $dangling]
set handle [open ${prefix}_summary.txt w]
puts $handle "$corner $mode: $figures"
close $handle

# VERDICT
set faults {}
if {[llength $empty]} {
  lappend faults "empty reports: [join $empty {, }]"
}
if {[llength $unannotated] > $allowance} {
  lappend faults "[llength $unannotated] unannotated nets, first: [lrange $unannotated 0 2]"
}
if {$setup_slack < 0} {
  lappend faults "negative setup slack"
}
if {$hold_slack < 0} {
  lappend faults "negative hold slack"
}
if {[llength $faults]} {
  fail "$figures; [join $faults {; }]"
}
puts "FLAT TIMING PASS: $figures"
