source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl
# A design's own ECO settings, where it has any.
if {[file exists $flow_dir/$design/eco.tcl]} { source $flow_dir/$design/eco.tcl }

# Sign-off judges clock pin slew at the typical corner, so the stage reads typical beside slow and fast.
set corners [string trim $::env(CORNERS)]
if {$corners ne "slow typical fast"} { error "the slew ECO needs the corners slow typical fast, not $corners" }
file delete $out_dir/8_eco.odb
open_stage $out_dir/7_routed.odb
check_macros
set block [ord::get_db_block]

# SLEW MISSES
# Each miss is {clock pin slew}, a register clock pin over the clock limit at the typical corner, or
# {corner pin slew}, a pin over the given share of its Liberty limit. The typical figure is read by
# scene, since a vertex's plain slew is the worst corner's.
proc typical_slew {pin} {
  set scene [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}
}

proc slew_misses {stage clock_limit share} {
  global corners
  set misses {}
  set clock_pins 0
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    incr clock_pins
    set slew [typical_slew $pin]
    if {$slew > $clock_limit} { lappend misses [list clock [get_full_name $pin] $slew] }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {!$clock_pins} { error "$stage: no register clock pins were measured" }
  puts [format "%s: clock pin slew at typical %.3f ps at %s, %d of %d pins over %.1f ps" \
    $stage $worst $worst_pin [llength $misses] $clock_pins $clock_limit]

  # The report lists pins by slack, so a full one may have left out some that are within the share.
  # r32's routed top had over 1,000 pins within 5% of a limit at SS, so the list holds 20,000.
  set rows_kept 20000
  foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $corner -max_count $rows_kept -no_line_splits -digits 3
    set text [sta::redirect_string_end]
    set rows [regexp -all -line -inline {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:MET|VIOLATED)\)$} $text]
    if {![llength $rows]} { error "$stage: no slew check was read at the $corner corner" }
    set over 0
    foreach {- pin limit slew} $rows {
      if {$slew > $share * $limit} {
        lappend misses [list $corner $pin $slew]
        incr over
      }
    }
    if {$over == $rows_kept} { error "$stage: over $rows_kept pins within [expr {100 * $share}]% of their slew limit at $corner" }
    lassign $rows - pin limit slew
    puts [format "%s: slew at %s %.1f ps (limit %.0f) at %s, %d pins over %.0f%% of their limit" \
      $stage $corner $slew $limit $pin $over [expr {100 * $share}]]
    puts [format "%s: worst setup slack at %s %.1f ps, hold %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  return $misses
}

# PARASITICS
# Extraction rewrites every wire of the database it runs on and drops the router's patches (r18's
# slice kept 713 of 73,862), so each database is extracted in a session of its own. The SDC measures
# the clocks' mean arrival as it is read, so the SPEF is read before it and again after its loads.
proc read_extracted {db spef} {
  global flow_dir corners
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners { read_spef -corner $corner $spef }
}

read_extracted $out_dir/7_routed.odb $out_dir/7_routed.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners { read_spef -corner $corner $out_dir/7_routed.spef }

proc worst_hold {} {
  global corners
  set worst {}
  foreach corner $corners {
    lappend worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  }
  return [tcl::mathfunc::min {*}$worst]
}

# VIOLATIONS LEFT BY THE ROUTER
# The router's report lists each violation's sources as "srcs: net:A net:B". Returns the number of
# violations and the signal nets named in them.
proc router_violations {report} {
  if {![file exists $report]} { error "the router wrote no violation report $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^violation type:} $text]
  if {[llength [regexp -all -line -inline {^\s*srcs:} $text]] != $markers} {
    error "$report: $markers violations but not as many source lines"
  }
  set block [ord::get_db_block]
  set names {}
  foreach {line sources} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $names} continue
      lappend names $name
    }
  }
  return [list $markers $names]
}

# ECO ROUNDS
# Pins close to a limit are repaired too, because the router also reroutes some untouched neighbours:
# in the first trial on r18 the scan net into d1_port went from 307 to 373 ps at the slow corner. A
# rerouted leaf net can come out slower than the resize had measured (r23: 57.1 ps expected, 65.5 ps
# on the new wires), so each round is extracted again and judged, up to three rounds. Hold misses
# on the extracted wires are repaired in the same rounds.
set clock_slew_limit 60.0
set clock_slew_target [expr {$clock_slew_limit - 2.0}]
set report $report_dir/route_drc.rpt
# Three rounds, or eco_rounds from the design's eco.tcl.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 3}]
# A design whose timing is not yet closed may leave the misses of the last round to sign-off
# (eco_leave_misses in its eco.tcl): they are listed in reports/eco_left.txt and the stage
# goes on to fill. Otherwise any miss left after the rounds stops the stage.
set leave_misses [expr {[info exists eco_leave_misses] && $eco_leave_misses}]
set left {}
for {set round 1} {1} {incr round} {
  # The first round also takes pins within reach of a limit; later rounds judge the limits alone.
  set first [expr {$round == 1}]
  set misses [slew_misses "route eco round $round" [expr {$first ? $clock_slew_target : $clock_slew_limit}] \
    [expr {$first ? 0.95 : 1.0}]]
  set hold [worst_hold]
  lassign [router_violations $report] violations violation_nets
  puts [format "route eco round %d: %d slew misses, worst hold %.1f ps, %d router violations" $round [llength $misses] $hold $violations]
  if {![llength $misses] && $hold >= 0 && !$violations} break
  if {$round > $rounds} {
    set line "route eco: after $rounds rounds [llength $misses] slew misses remain (first: [lrange $misses 0 2]), worst hold [format %.1f $hold] ps, $violations router violations"
    if {!$leave_misses} { error $line }
    set left [list $line {*}[lmap miss $misses {join $miss " "}] {*}[lmap name $violation_nets {string cat "router violation on net " $name}]]
    break
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set changed {}

  # CLOCK PIN SLEW
  # The pins over the target sit at the far end of a long leaf net, whose wire sets their slew, and the
  # router reroutes such a leaf whenever its neighbourhood changes. In r23 a leaf buffer resized from
  # BUFx12f to BUFx16f came out at 65.5 ps against 59.5 ps before, BUFx24 still gave 64.3 ps, and after
  # a swap to SL that read 57.9 ps the rerouted neighbourhood left the pin at 70.7 ps. Each such
  # register therefore gets a clock buffer of its own beside it, which adds its delay to that clock.
  set clock_pin_buffer BUFx4_ASAP7_75t_L
  set clock_pin_buffers {}
  foreach miss $misses {
    lassign $miss corner name
    if {$corner ne "clock"} continue
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set buffer [insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_clock_buffer -net_name eco_clock_net]
    set db_buffer [sta::sta_to_db_inst $buffer]
    [[$db_buffer findITerm Y] getNet] setSigType CLOCK
    puts "route eco: [get_full_name $buffer] clocks $name alone"
    lappend clock_pin_buffers $db_buffer
    lappend changed $db_buffer
  }
  # global_connect passes held cells by, so the new buffers' supplies are connected before the hold.
  if {[llength $clock_pin_buffers]} {
    global_connect
    foreach db_buffer $clock_pin_buffers { $db_buffer setDoNotTouch 1 }
  }

  # A design may bring its own repairs of data slews, setup and hold (eco_repairs in its eco.tcl),
  # which then take the place of the two below. They get the misses and return the cells they changed.
  if {[llength [info commands eco_repairs]]} {
    lappend changed {*}[eco_repairs $misses $hold]
  } else {
    # DATA PIN SLEW
    # repair_design sees these misses on the extracted wires but inserts nothing (EST-0027, no estimated
    # parasitics). Each such net gets a buffer beside its driver, which takes over all its loads. The
    # nets are collected first, since a miss on the driver's own pin would otherwise buffer the new net.
    set slow_nets {}
    foreach miss $misses {
      lassign $miss corner name
      if {$corner eq "clock"} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "slew miss at $corner on $name, which is no instance pin" }
      set net [get_nets -of_objects $pin]
      if {$net ni $slow_nets} { lappend slow_nets $net }
    }
    foreach net $slow_nets {
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} { error "net [get_full_name $net] has no single driving cell" }
      lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
      set buffer [insert_buffer -net $net -buffer_cell $port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net]
      puts "route eco: [get_full_name $buffer] buffers [get_full_name $net] after [get_full_name $driver]"
      lappend changed [sta::sta_to_db_inst $buffer]
    }

    # HOLD
    # The tree stage's margin does not survive every route: r23's slice came out of routing at -2.4 ps
    # at the fast corner. New hold buffers join the changed cells.
    if {$hold < 0} {
      set known {}
      foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
      if {[info exists hold_cells]} { unset_dont_use $hold_cells }
      repair_timing -hold -hold_margin $hold_margin
      if {[info exists hold_cells]} { set_dont_use $hold_cells }
      set added 0
      foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]]} continue
        lappend changed $inst
        incr added
      }
      puts "route eco: $added hold buffers"
    }
  }

  # PLACEMENT OF CHANGED CELLS
  # Every other cell is locked for the legalizer, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $changed} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # A design may keep the changed cells some sites away from their neighbours (eco_padding in its
  # eco.tcl), so that the pins beside them keep their access points for the router.
  set padded {}
  if {[info exists eco_padding]} {
    # Each cell is looked up by its exact name; a name the timer does not know is counted and shown.
    set names [lsort -unique [lmap inst $changed {$inst getName}]]
    set unknown {}
    foreach name $names {
      set cell [sta::find_instance $name]
      if {$cell eq "NULL" || $cell eq ""} { lappend unknown $name } else { lappend padded $cell }
    }
    puts "route eco: [llength $padded] of [llength $names] changed cells padded by $eco_padding sites[expr {[llength $unknown] ? ", not found: [lrange $unknown 0 4]" : ""}]"
    if {![llength $padded]} { error "eco padding: none of the [llength $names] changed cells was found by name" }
    set_placement_padding -instances $padded -left $eco_padding -right $eco_padding
  }
  detailed_placement
  if {[llength $padded]} { set_placement_padding -instances $padded -left 0 -right 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # ROUTING OF TOUCHED NETS
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
      lappend touched $net
    }
  }
  # The signal nets of the router's last violations are routed again too.
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net ni $touched} { lappend touched $net }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "route eco: [llength $changed] cells changed, [llength $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

  # DETAILED ROUTE
  # A pin can lose its last access point among the rerouted wires, on a net that was not touched, and
  # the router then stops with DRT-1231. That net loses its wires too and the router runs again, up
  # to three attempts or eco_route_attempts from the design's eco.tcl.
  set report $report_dir/route_eco_drc.rpt
  set attempts [expr {[info exists eco_route_attempts] ? $eco_route_attempts : 3}]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -line -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == $attempts} {
      error "detailed route stopped in attempt $attempt: $message"
    }
    foreach {- pin} $pins {
      if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name] || [set inst [$block findInst $inst_name]] eq "NULL"} {
        error "DRT-1231 names $pin, which is no instance pin"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      puts "route eco: $pin had no access point, [$net getName] is routed again"
    }
  }

  # PARASITICS OF THE ROUND
  save_stage 8_eco_round.odb
  read_extracted $out_dir/8_eco_round.odb $out_dir/8_eco_round.spef
}
file delete $out_dir/8_eco_round.odb

# Without leave_misses the loop ends only with none left.
set handle [open $report_dir/eco_left.txt w]
if {[llength $left]} {
  puts $handle [join $left \n]
  puts "[lindex $left 0]; left to sign-off (eco_leave_misses), listed in $report_dir/eco_left.txt"
} else {
  lassign [router_violations $report] violations violation_nets
  if {$violations} {
    error "route eco: $violations violations left by the router, on nets: [join $violation_nets {, }]"
  }
  puts $handle "route eco: no slew miss, hold miss or router violation left"
  puts "route eco: no violations left by the router"
}
close $handle

# FILL
# The placer fills each gap with fillers of its neighbours' threshold voltage, so every voltage in
# use needs its own. With the kit's LVT fillers alone r16 stopped at DPL-0050 (no fillers for RVTN),
# after its hold buffers, which are RVT.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies 0
save_stage 8_eco.odb
