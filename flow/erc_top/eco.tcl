# ECO SETTINGS (flow/slew_eco.tcl)
# The top's timing is not closed (r27 read -222.7 ps of setup and -81.7 ps of hold at global route),
# and hold repair leaves a miss where its buffer would break setup, so the rounds can't end clean.
# The misses of the last round go to sign-off, listed in reports/eco_left.txt, so that the top is
# still filled and its views and GDS are written.
set eco_leave_misses 1

# One round of the top's own repairs (eco_repairs below). Earlier attempts:
# - the stage's stock repairs, on a copy of r27 (eco27g): a hold cell on the arbiter's shared grant net
#   cost 728.7 ps of setup, and slew buffers beside the drivers left 1,591 pins over the limit against
#   r27's 393, after a whole detailed route of 7,791 s;
# - these repairs on r32 (r33): 1,419 cells changed, and the detailed route from guides that the
#   incremental global route had laid for the changed nets alone did not converge (1,100 violations
#   after ten iterations, against r32's 0 after eight). The same placement with every net routed
#   globally again started the detailed route as r32's own had (runs/r34.rst), so the round now routes
#   every net globally before its detailed route (the wrapper below), and a halfway slew buffer no
#   longer lands over a slice (eco_free_point);
# - r34, the same on r32 with that global route: the detailed route ended clean after its eighth
#   iteration, but hold cells for slice pins stood at the slices' origins, up to 205 um from the pin,
#   and setup at SS read -750.6 ps after the round. New cells now go by the pin's own place
#   (eco_pin_point).
set eco_rounds 1

# The router reads the whole routed top again and works every box of the die in its first iteration,
# however few nets changed (about 40 minutes on 8 threads, as long as a full route's). r32's routed
# top, read and routed again unchanged, stopped after 12 minutes with DRT-1231 on
# g_strip[1].u_south_strip/fill_data[184]$_DFF_P_/SE, as r27's had.

# r27's first round placed 603 new and resized cells among the top's locked cells, and the router
# stopped twice (DRT-1231) on pins of untouched flops (an SE and an SI pin), each time on another
# pin, ten minutes into each attempt. The new cells keep a site free on each side and the router
# gets eight attempts; with the padding the router still stopped on the same SE pin
# (g_strip[0].u_north_strip/req0_length[1]) in its first attempt. It stops there too when r27's routed
# top is read and routed again with nothing changed, so the lost access point comes from reading the
# routing back (the pin's only access is under a clock leaf's M3 wire), not from the new cells. Each
# such pin's net loses its wires and the router runs again.
set eco_padding 1
set eco_route_attempts 8

# REROUTE FROM THE GUIDES
# Each attempt on r27 cost up to a whole first iteration (attempt 2 reached 60% of iteration 0 in
# about 110 minutes before it stopped on u_fill_router/u_read_skid/out_data[252]/SI), so the retries
# had no bound. The router reads the guides of every net and assigns tracks over the whole die even
# when one net changed. Here every net loses its wires and is routed globally again, with the global
# route stage's settings, before the router runs, so that the router routes the top from guides laid
# for all nets together, as the global and detailed route stages do: no pin is read back behind
# another net's wire, and the round takes as long as those stages' routing (r32: 4,634 s of detailed
# route on 8 threads). The incremental global route's guides for the changed nets alone, routed
# around the others, did not converge in r33.
# Top-only for now: the stock command is wrapped here, since flow/slew_eco.tcl is also the slice's.
set route_end_iteration 20
if {![llength [info commands eco_detailed_route_stock]]} {
  rename detailed_route eco_detailed_route_stock
}
proc detailed_route {args} {
  set block [ord::get_db_block]
  set destroyed 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getGuides]]} { incr guided }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {$guided == 0} { error "route eco: no net has global route guides to route from" }
  puts "route eco: wires of $destroyed nets taken out; $guided nets had guides"
  # Every net is routed globally again, as in the global route stage, so that the changed nets' guides
  # are laid out with all the others rather than around them.
  global_route -congestion_report_file $::report_dir/congestion_eco_full.rpt -congestion_iterations 10 \
    -allow_congestion -verbose
  uplevel 1 [list eco_detailed_route_stock {*}$args]
}

# REPAIRS OF A ROUND
# flow/slew_eco.tcl calls eco_repairs in place of its own data slew and hold repairs. The round reads
# timing on the extracted wires of the routed top (a SPEF for each corner), which the resizer cannot
# use (EST-0027), so each repair here is an edit whose effect the timer reads at once on those wires:
# a master swap keeps every net and its parasitics, and a hold cell inserted beside a load pin adds
# only a short net. Every edit is kept only if the timer reads it as better; a pin's slack is the
# worst over the three corners.
#
# What r32's sign-off asked of the round (hold cells on the read skid's inputs that cost setup, hold
# misses at the ports with setup to spare, weak drivers and long wires) is in runs/r33.rst.
#
# Targets above sign-off's zero: the round's reroute moves every wire a little (the router works the
# whole top again), and the new nets are read without wires until the round is extracted.
set eco_setup_target 10.0
set eco_hold_target 10.0
set eco_slew_limit 320.0

# Alternative masters of a cell: the same function at every drive and at the L and SL thresholds.
# Buffers and the hold cells form one family, since either may stand in for the other.
proc eco_family {master} {
  global dont_use_cells hold_cells
  if {![regexp {^(.*?)x(\d*p?\d*f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive vt]} { return {} }
  if {$base in {BUF HB1 HB2 HB3 HB4}} {
    set names $hold_cells
    foreach drive {2 3 4 6f 8 12f} {
      foreach vt {L SL} { lappend names BUFx${drive}_ASAP7_75t_$vt }
    }
  } else {
    set names {}
    foreach cell [get_lib_cells -quiet [list */${base}x*_ASAP7_75t_L */${base}x*_ASAP7_75t_SL]] {
      if {[regexp "^${base}x\[0-9pf\]+_ASAP7_75t_(L|SL)\$" [get_name $cell]]} { lappend names [get_name $cell] }
    }
  }
  set family {}
  foreach name [lsort -unique $names] {
    if {$name eq $master} continue
    set barred 0
    foreach pattern $dont_use_cells { if {[string match $pattern $name] && $name ni $hold_cells} { set barred 1 } }
    if {!$barred} { lappend family $name }
  }
  return $family
}

proc eco_slack {pin side} { get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}] }

# A pin or port by its name (an endpoint may be an output port).
proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "eco: no pin or port $name" }
  return $pin
}

# The cells on a path that an edit may touch: no register, macro, clock cell or port.
proc eco_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    regexp {([^/]+)$} [get_full_name $pin] -> term
    if {[[[$inst findITerm $term] getNet] getSigType] eq "CLOCK"} continue
    if {[string match ICG* [$master getName]]} continue
    lappend cells [list [$inst getName] [get_full_name $pin]]
  }
  return $cells
}

# SETUP BY SWAPS
# Each cell of each failing path at the slow corner gets the alternative that gives the endpoint the
# most setup slack, provided the hold slack at the cell's output stays at the target (or does not get
# worse where it is already below it) and no slew at its output passes the limit.
proc eco_setup_swaps {passes} {
  global eco_setup_target eco_hold_target eco_slew_limit
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$eco_setup_target * 1e-12}] -sort_by_slack]
    puts "setup swaps, pass $pass: [llength $ends] endpoints below $eco_setup_target ps"
    if {![llength $ends]} break
    # Paths are read before any edit, since an edit frees the timer's paths.
    set work {}
    foreach path_end $ends { lappend work [list [get_full_name [$path_end pin]] [eco_path_cells $path_end]] }
    set count 0
    foreach item $work {
      lassign $item end_pin entries
      foreach entry $entries {
        lassign $entry name out_name
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set end_slack [eco_slack [eco_pin $end_pin] max]
        if {$end_slack >= $eco_setup_target} break
        set original [[$inst getMaster] getName]
        set out [get_pins $out_name]
        set hold_before [eco_slack $out min]
        set best $original
        set best_slack $end_slack
        foreach option [eco_family $original] {
          replace_cell $name $option
          set slack [eco_slack [eco_pin $end_pin] max]
          set hold [eco_slack $out min]
          set slew [get_property $out slew_max]
          if {$slack > $best_slack + 0.5 && $hold >= min($eco_hold_target, $hold_before) && $slew < 0.9 * $eco_slew_limit} {
            set best $option
            set best_slack $slack
          }
        }
        replace_cell $name $best
        if {$best ne $original} {
          incr count
          dict set swapped $name [list [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $original}] $best]
          lappend ::eco_changed $inst
        }
      }
    }
    puts "setup swaps, pass $pass: $count swaps"
    if {!$count} break
  }
  dict for {name masters} $swapped { puts "setup swap: $name [lindex $masters 0] -> [lindex $masters 1]" }
  return [dict size $swapped]
}

# HOLD BY CELLS ON CAPTURE BRANCHES
# For each endpoint below the hold target, a delay cell goes in front of the load pin on its worst
# hold path that has the most setup slack (nearest the endpoint among equals), so that it delays as
# few other paths as it can. The cell is the smallest of the delay cells that brings the hold slack
# there to the target while the setup slack stays at its own target; where none does, the largest that
# keeps setup goes in and the endpoint is taken again, up to three cells. An endpoint whose pins leave
# no room for setup is left to sign-off.
proc eco_hold_cells {} {
  global eco_setup_target eco_hold_target
  set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max [expr {$eco_hold_target * 1e-12}] -sort_by_slack]
  puts "hold cells: [llength $ends] endpoints below $eco_hold_target ps"
  set added 0
  set left {}
  set end_names [lmap path_end $ends {get_full_name [$path_end pin]}]
  foreach end_name $end_names {
    for {set tries 0} {$tries < 3} {incr tries} {
      set end_pin [eco_pin $end_name]
      if {[eco_slack $end_pin min] >= $eco_hold_target} break
      set path [lindex [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1] 0]
      # Candidate load pins: inputs of cells on the path, the endpoint included, no clock pin.
      set best ""
      set best_setup -1e9
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} continue
        if {[sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst isDoNotTouch]} continue
        set setup [eco_slack $pin max]
        if {$setup > $best_setup + 1.0} {
          set best $pin
          set best_setup $setup
        }
      }
      if {$best eq "" || $best_setup < $eco_setup_target} {
        lappend left [format "%s: hold %.1f ps, no load pin on its path with setup to spare" $end_name [eco_slack $end_pin min]]
        break
      }
      set load_name [get_full_name $best]
      lassign [eco_pin_point $best] x y
      set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $best] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_cell -net_name eco_hold_net]
      set cell_name [get_full_name $cell]
      set out [get_pins $cell_name/Y]
      set chosen ""
      set kept ""
      foreach option $delay_cells {
        replace_cell $cell_name $option
        if {[eco_slack $out max] < $eco_setup_target} break
        set kept $option
        if {[eco_slack $out min] >= $eco_hold_target} { set chosen $option; break }
      }
      if {$kept eq ""} {
        remove_buffers [list [get_cells $cell_name]]
        lappend left [format "%s: hold %.1f ps, the smallest cell at %s breaks setup" $end_name [eco_slack $end_pin min] $load_name]
        break
      }
      replace_cell $cell_name [expr {$chosen ne "" ? $chosen : $kept}]
      incr added
      lappend ::eco_changed [sta::sta_to_db_inst $cell]
      puts [format "hold cell: %s (%s) before %s, hold there %.1f ps, setup %.1f ps" $cell_name \
        [get_property [get_cells $cell_name] ref_name] $load_name [eco_slack $out min] [eco_slack $out max]]
      if {$chosen ne ""} break
    }
  }
  foreach line $left { puts "hold left: $line" }
  return $added
}

proc eco_worst_slew {pins ports} {
  set worst 0.0
  foreach pin [concat $pins $ports] { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

# SLEW
# A net whose driver's own pin is near the limit gets the smallest stronger driver that brings every
# pin of the net under 90% of the limit without a hold miss. A net whose wire alone is too long keeps
# its driver and gets a buffer halfway to each group of its far loads (within 20 um of each other);
# its new wires are read only once the round is routed and extracted.
proc eco_slew_repairs {misses} {
  global eco_slew_limit eco_hold_target port_buffer
  set nets {}
  foreach miss $misses {
    lassign $miss corner name
    if {$corner eq "clock"} continue
    set net [get_nets -of_objects [eco_pin $name]]
    if {[get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
  }
  set resized 0
  set buffered 0
  foreach net_name $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { puts "slew: $net_name has no single driving cell pin, left"; continue }
    set pins [get_pins -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isSequential] && [get_property $driver slew_max] > 0.5 * $eco_slew_limit} {
      set hold_before [eco_slack $driver min]
      set best ""
      foreach option [eco_family $master] {
        replace_cell [$inst getName] $option
        if {[eco_worst_slew $pins $ports] < 0.9 * $eco_slew_limit && [eco_slack $driver min] >= min($eco_hold_target, $hold_before)} {
          if {$best eq "" || [[[ord::get_db] findMaster $option] getWidth] < [[[ord::get_db] findMaster $best] getWidth]} { set best $option }
        }
      }
      replace_cell [$inst getName] [expr {$best ne "" ? $best : $master}]
      if {$best ne ""} {
        incr resized
        lappend ::eco_changed $inst
        puts "slew: $net_name driver [$inst getName] $master -> $best"
        continue
      }
    }
    # Far loads: those over 90% of the limit, grouped within 20 um.
    lassign [eco_pin_point $driver] dx dy
    set groups {}
    foreach pin $pins {
      if {[get_property $pin slew_max] < 0.9 * $eco_slew_limit} continue
      lassign [eco_pin_point $pin] x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] gx gy members
        if {abs($gx - $x) + abs($gy - $y) < 20000} {
          lset groups $g [list $gx $gy [concat $members [list $pin]]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $pin]] }
    }
    foreach group $groups {
      lassign $group gx gy members
      lassign [eco_free_point $dx $dy $gx $gy] px py
      set mx [ord::dbu_to_microns $px]
      set my [ord::dbu_to_microns $py]
      set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $members -location [list $mx $my] \
        -buffer_name eco_slew_buffer -net_name eco_slew_net]
      incr buffered
      lappend ::eco_changed [sta::sta_to_db_inst $buffer]
      puts "slew: [get_full_name $buffer] halfway on $net_name to [llength $members] loads"
    }
  }
  return [list $resized $buffered]
}

# The slices' outlines, 2 um wider on each side, in database units.
proc eco_block_boxes {} {
  if {![info exists ::eco_block_boxes]} {
    set clear [ord::microns_to_dbu 2.0]
    set ::eco_block_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::eco_block_boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
    if {![llength $::eco_block_boxes]} { error "eco_block_boxes: no slice found in the block" }
  }
  return $::eco_block_boxes
}

# Where a pin is, in database units: the centre of its shapes, not its cell's origin, since a slice's
# origin lies up to 205 um from its pins (r34 put hold cells for slice pins at the slice's corner,
# and their output wires read up to 1,754 ps of slew at SS). A point over a slice is taken to the
# nearest edge of that slice's widened outline, where the top's cells can stand.
proc eco_pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} { error "eco_pin_point: [get_full_name $pin] is no instance pin" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "eco_pin_point: [get_full_name $pin] has no shape to place by" }
  foreach box [eco_block_boxes] {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
    break
  }
  return [list $x $y]
}

# A point for a buffer between a driver at (dx, dy) and its loads at (gx, gy), in database units: the
# midpoint, or where that lies over a slice, the point of the straight line or of the two L-shaped
# routes nearest the midpoint that lies outside every slice and 2 um clear of it. The top's cells sit
# only in the strips and channels, and a midpoint over a slice was legalized to the nearest free site
# at the slice's edge, where r33's trial crowded the centre of the south strip.
proc eco_free_point {dx dy gx gy} {
  set boxes [eco_block_boxes]
  set routes [list [list $dx $dy $gx $gy] [list $dx $dy $dx $gy $gx $gy] [list $dx $dy $gx $dy $gx $gy]]
  set best {}
  set best_distance -1
  set mx [expr {($dx + $gx) / 2}]
  set my [expr {($dy + $gy) / 2}]
  foreach route $routes {
    # Forty steps along each segment of each route.
    set segments {}
    for {set i 0} {$i + 3 < [llength $route]} {incr i 2} {
      lappend segments [lrange $route $i [expr {$i + 3}]]
    }
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      for {set k 0} {$k <= 40} {incr k} {
        set x [expr {$x1 + ($x2 - $x1) * $k / 40}]
        set y [expr {$y1 + ($y2 - $y1) * $k / 40}]
        set inside 0
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} { set inside 1; break }
        }
        if {$inside} continue
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
  }
  if {![llength $best]} { return [list $dx $dy] }
  return $best
}

proc eco_repairs {misses hold} {
  # Changed cells are kept as database instances: a hierarchical name as the timer writes it
  # (with escaped brackets) is not the database's, and a cell missed here would stay locked.
  set ::eco_changed {}
  # Slews first: their new nets read without wires until the round is extracted, so they look fast,
  # and the hold cells after them allow for that.
  lassign [eco_slew_repairs $misses] resized buffered
  set swaps [eco_setup_swaps 2]
  set cells [eco_hold_cells]
  set changed [lsort -unique $::eco_changed]
  puts "route eco repairs: $swaps setup swaps, $cells hold cells, $resized slew drivers resized, $buffered slew buffers, [llength $changed] cells changed"
  return $changed
}
