set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# The kit's SS tables repeat some arcs on output pins.
suppress_message STA 1212
# The kit's RVT FF SIMPLE file is a later release whose XOR and half-adder arcs carry other conditions.
suppress_message STA 1111

# VIEWS
# CORNERS names the corners of a stage (slow, or slow fast). The slice's views for the top come
# in EXTRA_LIBS (slow) and EXTRA_FAST_LIBS (fast).
proc read_timing_views {} {
  global sram_lib design
  set corners slow
  if {[info exists ::env(CORNERS)] && [string trim $::env(CORNERS)] ne ""} {
    set corners [string trim $::env(CORNERS)]
  }
  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}$corners }
  foreach corner $corners {
    set corner_args [expr {$several ? [list -corner $corner] : {}}]
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [corner_libs $kit_corner] { read_liberty {*}$corner_args $lib }
    read_liberty {*}$corner_args $sram_lib
    set extra [expr {$corner eq "fast" ? "EXTRA_FAST_LIBS" : "EXTRA_LIBS"}]
    if {[info exists ::env($extra)]} {
      foreach lib [split [string trim $::env($extra)]] { read_liberty {*}$corner_args $lib }
    }
  }
}

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  foreach lef [split [string trim $::env(EXTRA_LEFS)]] { read_lef $lef }
}

proc open_stage {db} {
  read_timing_views
  read_db $db
  apply_dont_use
}

proc apply_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc save_stage {db} {
  global out_dir
  write_db $out_dir/$db
}

proc set_parasitic_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The kit leaves M8 and M9 without resistance, so they get its extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.7e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.7e-1
}

# CONSTRAINTS
# Any message while the SDC is read (a name that matches nothing, above all) stops the stage.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set problems [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {[llength $problems]} {
    error "$sdc: [llength $problems] constraint messages, first: [lindex $problems 0]"
  }
}

# Unconstrained endpoints, unclocked registers, clock conflicts and loops each stop the stage.
# Until the chains are stitched, scan outputs have no timed driver and are only counted.
proc check_constraints {mode} {
  global report_dir
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set handle [open $report_dir/check_setup_$mode.txt w]
  puts -nonewline $handle $text
  close $handle

  set scan_inserted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      set scan_inserted 1
      break
    }
  }
  set unstitched 0
  set problems {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
      if {!$scan_inserted && ([string match scan_out* $endpoint] || [string match */SI $endpoint])} {
        incr unstitched
      } else {
        lappend problems "unconstrained endpoint $endpoint"
      }
      continue
    }
    set listing 0
    if {[string match Warning* $line]} { lappend problems $line }
  }
  if {$unstitched} {
    puts "constraints ($mode): $unstitched scan inputs and outputs are not timed, because the chains are not yet stitched"
  }
  if {[llength $problems]} {
    puts -nonewline $text
    error "constraints ($mode) are incomplete: [llength $problems] problems, first: [lrange $problems 0 2]"
  }
  puts "constraints ($mode): every [expr {$unstitched ? "other " : ""}]endpoint is constrained"
}

# MACROS
# Each macro must be placed and fixed, lie inside the core on the manufacturing grid,
# in an orientation its LEF allows, and overlap no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {$orient ni $allowed} {
      lappend faults "$name has orientation $orient, its LEF allows $allowed"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name {*}$corners]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $boxes] placed legally"
}

# SUPPLIES
# Every supply pin of every instance must sit on VDD or VSS, and each net must form one grid.
proc check_supplies {{with_grid 1}} {
  global power_nets
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set kind [$mterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconnected supply pins, first: [lrange $faults 0 4]"
  }
  if {$with_grid} {
    foreach net $power_nets {
      if {[catch {check_power_grid -net $net} message]} {
        error "supply net $net is not one connected grid: $message"
      }
    }
  }
  puts "supplies: every supply pin is connected"
}

# ELECTRICAL REPAIR
# The resizer leaves ports and nets under case analysis alone, so scan_en and test_mode would keep
# an unbuffered wire across the block. Their case analysis is lifted while ports are buffered and the
# design is repaired, then put back.
proc repair_electrical {with_port_buffers} {
  global port_buffer
  set held_ports {}
  foreach port [all_inputs -no_clocks] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} { lappend held_ports [list $port $value] }
  }
  foreach held $held_ports { unset_case_analysis [lindex $held 0] }
  if {$with_port_buffers} {
    buffer_ports -buffer_cell $port_buffer
  }
  repair_design
  foreach held $held_ports { set_case_analysis [lindex $held 1] [lindex $held 0] }
  global_connect
}

# REPORTS
proc report_stage_timing {stage} {
  global report_dir
  set file $report_dir/timing_$stage.txt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full > $file
  report_checks -path_delay min -group_path_count 5 -format full >> $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "%s timing: worst setup slack %.1f ps, total negative slack %.1f ps, %d slew, %d capacitance violations" \
    $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc report_cell_counts {stage} {
  global report_dir
  report_cell_usage -verbose -file $report_dir/cells_$stage.txt
  report_design_area
}

# At most a quarter of the cells may be SLVT.
proc check_vt_mix {} {
  global report_dir
  set counts {L 0 SL 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set text [format "threshold voltage mix: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d" \
    $total [dict get $counts L] [dict get $counts SL] $share [dict get $counts R]]
  set handle [open $report_dir/vt_mix.txt w]
  puts $handle $text
  close $handle
  puts $text
  if {$share > 25.0} {
    error "SLVT cells are $share% of the total, above 25%"
  }
}
