# SLICE CLOCK TRUNK (top level, DR-10)
# The tree builder, left to the whole top, spans the 1,145 um die with one tree (1,793 um of wire from
# the root to an average sink, 11 to 12 levels, about 1 ns of insertion in a scratch trial) and
# balances the registers to the slices' insertion by delay buffers below the top's clock gates (r09).
# Instead the clock runs on a trunk of its own: from the port to the die centre, then a binary tree of
# equal halves to a point beside each slice's clock pin. There it splits into a leaf buffer for the
# slice and a region root for the top's registers between the middles of the channels on either side,
# so each slice's strip registers share its branch. The builder then makes a tree under each region
# root only, and every region's registers and every slice's registers (the slice pin's arrival plus
# the insertion delay in the slice's timing view) are delayed to the latest of them.

# Detaches the clock pin of every instance of a master, returning {iterm net} pairs.
proc trunk_detach {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set pin [$inst findITerm $pin_name]
    lappend detached [list $pin [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

# The insertion delay in a Liberty view: the mean of the clock pin's min and max clock tree paths
# (rise), in ps; a view in another time unit is refused.
proc trunk_view_insertion {lib_file cell pin} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "$lib_file is not in ps" }
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} { error "no cell $cell in $lib_file" }
  set start [lindex $found 0]
  if {![regexp -indices -start $start "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found]} {
    error "no pin $pin of $cell in $lib_file"
  }
  set pin_start [lindex $found 0]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $pin_start]
    if {$at < 0} { error "no $kind on $cell/$pin in $lib_file" }
    if {![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      error "no rise value for $kind on $cell/$pin in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create trunk buffer $name" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A straight run from (x0, y) to (x1, y) with a repeater at least every max_um; returns the last net.
proc trunk_run {prefix master x0 x1 y max_um input_net} {
  set length [expr {abs($x1 - $x0)}]
  set steps [expr {max(1, int(ceil($length / $max_um)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_buffer ${prefix}_$step $master $x $y $net]
  }
  return $net
}

# A straight run from (x, y0) down or up to (x, y1), a repeater at least every max_um; returns the last net.
proc trunk_run_vertical {prefix master x y0 y1 max_um input_net} {
  set steps [expr {max(1, int(ceil(abs($y1 - $y0) / $max_um)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer ${prefix}_$step $master $x [expr {$y0 + ($y1 - $y0) * $step / double($steps)}] $net]
  }
  return $net
}

# Builds the trunk from root_net to the pins (list of {iterm net}); returns, per slice, its instance
# name, the trunk's net beside it, the slice's leaf buffer, its region's root buffer and root net.
# Pins are taken in x order and split in halves at every level, so for evenly spaced pins every
# pin sees the same number of buffers and the same length of wire.
proc trunk_build {root_net pins master y max_um {south ""} {channel 0.0}} {
  global trunk_counter trunk_south trunk_channel
  set trunk_south $south
  set trunk_channel $channel
  set trunk_counter 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach entry $pins {
    lassign [[lindex $entry 0] getAvgXY] found x pin_y
    lappend placed [list [lindex $entry 0] [expr {$x / double($dbu)}]]
  }
  set placed [lsort -real -index 1 $placed]
  set xs [lmap entry $placed {lindex $entry 1}]
  set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]

  # From the port to the centre
  set port [lindex [$root_net getBTerms] 0]
  set port_x 0.0
  if {$port ne ""} {
    lassign [$port getFirstPinLocation] found px py
    set port_x [expr {$px / double($dbu)}]
  }
  set net [trunk_run slice_trunk_main $master [expr {$port_x + 2.0}] $centre $y $max_um $root_net]
  return [trunk_split $net $placed $centre $master $y $max_um]
}

proc trunk_split {net placed x master y max_um} {
  global trunk_counter trunk_south trunk_channel
  if {[llength $placed] == 1} {
    # Beside each slice's pin the trunk splits into the slice's leaf and the root of the top's
    # registers of that slice's region.
    lassign [lindex $placed 0] pin pin_x
    set name [[$pin getInst] getName]
    set block [ord::get_db_block]
    set leaf [trunk_buffer slice_trunk_leaf_$name $master $pin_x $y $net]
    $pin connect $leaf
    set region [trunk_buffer clk_region_$name $master $pin_x [expr {$y - 2.0}] $net]
    set leaves [list [list $name $net [$block findInst slice_trunk_leaf_$name] [$block findInst clk_region_$name] $region]]
    # With a south row, the region's registers south of the slice's middle get a root of their own
    # at that row, fed by a run down the channel west of the slice, so no tree below a region root
    # spans the die's height (r25: a region root on the north trunk reached the read manager in the
    # south strip through the builder's long-wire repeaters, 82.6 and 64.8 ps, and a leaf of 163.6 ps).
    if {$trunk_south ne ""} {
      set dbu [$block getDbUnitsPerMicron]
      set run_x [expr {[[[$pin getInst] getBBox] xMin] / double($dbu) - $trunk_channel / 2.0}]
      set run_prefix slice_trunk_south_$name
      set run [trunk_run_vertical $run_prefix $master $run_x [expr {$y - 2.0}] [expr {$trunk_south + 2.0}] $max_um $net]
      # The south region is named south_NAME: the delay chains' prefixes (region_delay_NAME_*) must not
      # match the other region's.
      set south [trunk_buffer clk_region_south_$name $master $run_x $trunk_south $run]
      lappend leaves [list south_$name $net "" [$block findInst ${run_prefix}_1] $south]
    }
    return $leaves
  }
  set half [expr {[llength $placed] / 2}]
  set names {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set xs [lmap entry $part {lindex $entry 1}]
    set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    if {[llength $part] == 1} { set centre [lindex $xs 0] }
    set branch [trunk_run slice_trunk_[incr trunk_counter] $master $x $centre $y $max_um $net]
    lappend names {*}[trunk_split $branch $part $centre $master $y $max_um]
  }
  return $names
}

# DELAY ABOVE A TREE'S ROOT
# Buffers go in series between a net and its loads (all but the instance excluded, or only the one
# named and the chain's own buffers), the first next to the loads. After each round the mean is measured again and the next round's count follows from the
# delay that the buffers added so far, so a long chain needs only a few timing updates.
proc clock_delay_chain {net exclude count buffer prefix {only ""}} {
  global clock_delay_counter
  if {![info exists clock_delay_counter]} { set clock_delay_counter 0 }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $exclude} continue
      if {$only ne "" && [$iterm getInst] ne $only && ![string match ${prefix}_* [[$iterm getInst] getName]]} continue
      lappend loads $iterm
    }
    if {![llength $loads]} { error "no load to delay on [$net getName]" }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set index [incr clock_delay_counter]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
  }
}

# Adds delay until [eval $measure] reaches target - tolerance / 2; returns the number of buffers.
# With legalize set, each round's buffers are legalized before the measure: a long chain stacked at
# one point is spread over several micrometres by the legalizer, which made ctrl_clk 42 ps later
# than its match had measured.
proc clock_delay_to {net exclude measure target tolerance buffer prefix {limit 64} {only ""} {legalize 0}} {
  set added 0
  set per_buffer 0.0
  set mean [uplevel #0 $measure]
  while {$mean < $target - $tolerance / 2 && $added < $limit} {
    set gap [expr {$target - $mean}]
    set count 1
    # Seven tenths of the estimate, since a chain's buffers load one another and overshoot can't be undone.
    if {$per_buffer > 0} { set count [expr {max(1, min($limit - $added, int(0.7 * $gap / $per_buffer)))}] }
    clock_delay_chain $net $exclude $count $buffer $prefix $only
    if {$legalize} { detailed_placement }
    estimate_parasitics -placement
    set previous $mean
    set mean [uplevel #0 $measure]
    incr added $count
    if {$mean > $previous} { set per_buffer [expr {($mean - $previous) / $count}] }
  }
  return $added
}

# GATED BRANCHES
# The builder, without its latency balancing, puts a clock gate on a tree as a plain sink, so the
# registers behind a gate come later than the ungated ones by the gate and its own tree. Under each
# root (a slice's region, or a clock's port) the registers and the gates therefore get a buffer each,
# and after the tree is built every group (the ungated registers, each gate's registers) is delayed
# at its own pin until it meets the latest group of its root.
# Climbs a clock net through buffers to the first driver whose name (field "name") or master (field
# "master") matches pattern, and returns that instance; "port:NAME" at a port, "" at anything else.
proc clock_walk_up {net field pattern} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return "port:[[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match $pattern [expr {$field eq "master" ? $master : [$driver getName]}]]} { return $driver }
    if {![regexp {^BUF} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The clock gate above a register's clock net, through buffers; "" for an ungated register.
proc clock_gate_of {net} {
  set found [clock_walk_up $net master ICG*]
  return [expr {[string match port:* $found] ? "" : $found}]
}

# Splits a root net: its registers move behind a new buffer clk_ungated_NAME and its clock gates
# behind clk_gates_NAME, both beside the net's driver. The root net itself then needs no tree: the
# builder, given a root net with a buffer among its sinks, cloned that buffer and left the clone's
# input open (r13). Returns the new nets.
proc clock_split_ungated {net name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match *DF* $master_name]} { lappend registers $iterm }
    if {[string match ICG* $master_name]} { lappend gates $iterm }
  }
  if {![info exists x]} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  }
  set nets {}
  foreach {kind members} [list ungated $registers gates $gates] {
    if {![llength $members]} continue
    set buffer_net [trunk_buffer clk_${kind}_$name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lappend nets $buffer_net
  }
  return $nets
}

# Groups of registers: {root {group {instance-to-delay register-clock-pins}}}. The ungated group of
# root R is delayed at clk_ungated_R; a gate's group at the gate.
proc clock_gate_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set gate [clock_gate_of [$clock getNet]]
    if {$gate eq ""} {
      set found [clock_walk_up [$clock getNet] name clk_ungated_*]
      if {$found eq "" || [string match port:* $found]} continue
      set owner [$found getName]
      set root [string range $owner [string length clk_ungated_] end]
    } else {
      set owner [$gate getName]
      set top [clock_walk_up [[$gate findITerm CLK] getNet] name clk_region_*]
      if {$top eq ""} continue
      if {[string match port:* $top]} {
        set root [string range $top 5 end]
      } else {
        set root [string range [$top getName] [string length clk_region_] end]
      }
    }
    dict lappend groups $root $owner [$inst getName]/CLK
  }
  # {root {owner pins}}
  set result {}
  dict for {root flat} $groups {
    set owners {}
    foreach {owner pin} $flat { dict lappend owners $owner $pin }
    dict set result $root $owners
  }
  return $result
}

proc clock_balance_gates {tolerance buffer rounds} {
  set block [ord::get_db_block]
  set groups [clock_gate_groups]
  set per_buffer 0.0
  set previous {}
  set previous_count {}
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set means {}
    set worst 0.0
    dict for {root owners} $groups {
      set latest -1e9
      dict for {owner pins} $owners {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
        set mean [expr {$sum / [llength $pins]}]
        dict set means $root $owner $mean
        set latest [expr {max($latest, $mean)}]
      }
      dict set means $root latest $latest
    }
    set steps {}
    dict for {key count} $previous_count {
      lassign $key root owner
      set before [expr {[dict get $previous $root latest] - [dict get $previous $root $owner]}]
      set after [expr {[dict get $means $root latest] - [dict get $means $root $owner]}]
      lappend steps [expr {abs($before - $after) / $count}]
    }
    if {[llength $steps]} { set per_buffer [expr {max($per_buffer, 1.0, [tcl::mathfunc::max {*}$steps])}] }
    set previous $means
    set previous_count {}
    set early 0
    dict for {root owners} $groups {
      set latest [dict get $means $root latest]
      dict for {owner pins} $owners {
        set gap [expr {$latest - [dict get $means $root $owner]}]
        set worst [expr {max($worst, $gap)}]
        if {$gap <= $tolerance / 2} continue
        incr early
        if {$round == $rounds} continue
        set count [expr {$per_buffer > 0 ? max(1, int($gap / $per_buffer)) : 1}]
        set inst [$block findInst $owner]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        clock_delay_chain [[$inst findITerm $pin] getNet] "" $count $buffer gate_delay_[$inst getId] $inst
        dict set previous_count [list $root $owner] $count
        incr added $count
      }
    }
    set line [format "gated branches, round %d: %d of %d groups early by over %.0f ps (worst %.1f ps)" \
      $round $early [tcl::mathop::+ {*}[lmap {root owners} $groups {dict size $owners}]] [expr {$tolerance / 2}] $worst]
    puts $line
    if {![dict size $previous_count] || $worst <= $tolerance} break
    estimate_parasitics -placement
  }
  if {$worst > $tolerance} { error "$line after $rounds rounds" }
  return [list $line "gated branches: $added delay buffers in all"]
}

# REGIONS
# Moves every sink of the clock port's net (but the trunk's head) to the root net of the region that
# holds it: regions end at the middles of the channels between slices. Returns {instance region}.
proc trunk_assign_regions {port_net head leaves} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bounds {}
  set south_nets {}
  foreach leaf $leaves {
    if {[lindex $leaf 2] eq ""} {
      dict set south_nets [string range [lindex $leaf 0] 6 end] [lindex $leaf 4]
      continue
    }
    set box [[$block findInst [lindex $leaf 0]] getBBox]
    lappend bounds [list [lindex $leaf 0] [$box xMin] [$box xMax] [lindex $leaf 4] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bounds [lsort -integer -index 1 $bounds]
  set cuts {}
  for {set i 0} {$i < [llength $bounds] - 1} {incr i} {
    lappend cuts [expr {([lindex $bounds $i 2] + [lindex $bounds [expr {$i + 1}] 1]) / 2}]
  }
  set assigned {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $head} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set index 0
    while {$index < [llength $cuts] && $x > [lindex $cuts $index]} { incr index }
    lassign [lindex $bounds $index] name - - net middle
    if {[dict exists $south_nets $name] && $y < $middle} {
      set net [dict get $south_nets $name]
      set name south_$name
    }
    $iterm disconnect
    $iterm connect $net
    lappend assigned [list [$inst getName] $name]
  }
  return $assigned
}

# Each register's region, from the gate groups: {clock-pin region}.
proc trunk_register_regions {leaves} {
  set names [lmap leaf $leaves {lindex $leaf 0}]
  set registers {}
  dict for {root owners} [clock_gate_groups] {
    if {$root ni $names} continue
    dict for {owner pins} $owners {
      foreach pin $pins { lappend registers [list $pin $root] }
    }
  }
  return $registers
}

# Balances every region's registers and every slice's registers to one time: the latest of them all.
# A region is delayed at its root, a slice at its leaf, in rounds; the last round only measures. Times
# are late arrivals at the slowest corner loaded. Returns report lines.
proc trunk_balance {leaves registers insertion tolerance buffer rounds} {
  set per_buffer 0.0
  set added {}
  set previous {}
  set previous_count {}
  for {set round 0} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set sums {}
    set counts {}
    foreach entry $registers {
      lassign $entry pin region
      dict incr counts $region
      dict set sums $region [expr {([dict exists $sums $region] ? [dict get $sums $region] : 0.0) + \
        [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set times {}
    set lines {}
    foreach leaf $leaves {
      set name [lindex $leaf 0]
      if {![dict exists $counts $name]} { error "no top register in the region of $name" }
      dict set times region:$name [expr {[dict get $sums $name] / [dict get $counts $name]}]
      if {[lindex $leaf 2] eq ""} {
        lappend lines [format "  %-16s top registers %4d, mean %.1f ps" $name [dict get $counts $name] [dict get $times region:$name]]
        continue
      }
      dict set times slice:$name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
      lappend lines [format "  %-16s top registers %4d, mean %.1f ps; slice's registers %.1f ps; gap %+.1f ps" \
        $name [dict get $counts $name] [dict get $times region:$name] [dict get $times slice:$name] \
        [expr {[dict get $times slice:$name] - [dict get $times region:$name]}]]
    }
    set target [tcl::mathfunc::max {*}[dict values $times]]
    set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $times]]}]
    # The delay of one buffer, from the last round's moves
    set steps {}
    dict for {key count} $previous_count {
      lappend steps [expr {abs([dict get $times $key] - [dict get $previous $key]) / $count}]
    }
    if {[llength $steps]} { set per_buffer [expr {max($per_buffer, 1.0, [tcl::mathfunc::max {*}$steps])}] }
    set previous $times
    set previous_count {}
    if {$round == $rounds || $spread <= $tolerance} break
    foreach leaf $leaves {
      lassign $leaf name trunk_net slice_leaf region_root
      foreach {kind inst} [list region $region_root slice $slice_leaf] {
        if {$inst eq ""} continue
        set gap [expr {$target - [dict get $times $kind:$name]}]
        if {$gap <= $tolerance / 2} continue
        set count [expr {$per_buffer > 0 ? max(1, int($gap / $per_buffer)) : 1}]
        clock_delay_chain $trunk_net "" $count $buffer ${kind}_delay_$name $inst
        dict incr added $kind:$name $count
        dict set previous_count $kind:$name $count
      }
    }
    if {![dict size $previous_count]} break
    detailed_placement
    estimate_parasitics -placement
  }
  set report [list [format "regions and slices balanced to one time, %.1f ps (view insertion %.1f ps, spread %.1f ps, tolerance %.0f ps, late arrivals):" \
    $target $insertion $spread $tolerance]]
  lappend report {*}$lines
  dict for {key count} $added { lappend report "  $key: $count delay buffers" }
  if {$spread > $tolerance} { error "regions and slices spread over [format %.1f $spread] ps:\n[join $report \n]" }
  return $report
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival,
# at every corner. The region balance brings the regions' means together but leaves some leaf nets
# early: on r24's tree and global route 27 of 953 port registers lay outside 58.8 ps, down to
# -150 ps in the read skid. Each leaf net whose port registers come early is delayed as a whole,
# next to its loads, until its earliest port register is within half the window; a net whose
# latest port register would then leave the window is only reported, as are late ones.
# Registers on a port path: the first registers after each data input and the last before each
# data output, scan and test controls left out, clock gates too.
proc clock_port_pins {clock} {
  set sources {}
  foreach each [all_clocks] {
    foreach source [get_property $each sources] { lappend sources [get_full_name $source] }
  }
  set ends {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $sources || [string match scan_* $name] || $name eq "test_mode"} continue
    lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_full_name $port]]} continue
    lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
  }
  # Instances by name, then each one's CLK pin, found by its port name (instance names hold brackets).
  set instances {}
  foreach pin $ends {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    dict set instances [get_full_name $inst] $inst
  }
  set clock_pins {}
  sta::worst_slack_cmd max
  dict for {name inst} $instances {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [string match ICG* [$cell name]]} continue
    set pins [$inst pin_iterator]
    set clock_pin ""
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin port_name] eq "CLK"} { set clock_pin $pin }
    }
    $pins finish
    if {$clock_pin eq ""} continue
    if {[dict exists [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] $clock]} { lappend clock_pins $clock_pin }
  }
  return $clock_pins
}

proc clock_pin_time {pin clock corner} {
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]}]
}

# Arrivals are read from the path tags, so timing is brought up to date first, as the budgets' own
# measure does.
proc clock_leaf_extreme {pins clock corner side} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins { lappend times [clock_pin_time $pin $clock $corner] }
  return [tcl::mathfunc::$side {*}$times]
}

# Returns report lines; the first gives the counts.
proc clock_balance_ports {clock corner window buffer} {
  set mean [mean_clock_arrival $clock $corner]
  set leaves {}
  foreach pin [clock_port_pins $clock] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
  set block [ord::get_db_block]
  set report {}
  set early 0
  set late 0
  set delayed 0
  set count 0
  dict for {name pins} $leaves {
    incr count [llength $pins]
    set first [clock_leaf_extreme $pins $clock $corner min]
    set last [clock_leaf_extreme $pins $clock $corner max]
    if {$first >= $mean - $window} {
      if {$last > $mean + $window} {
        incr late [llength $pins]
        lappend report [format "  %s: %d port registers up to %+.1f ps, late" $name [llength $pins] [expr {$last - $mean}]]
      }
      continue
    }
    if {$last + ($mean - $window / 2 - $first) > $mean + $window} {
      lappend report [format "  %s: %d port registers from %+.1f to %+.1f ps, too wide to delay" \
        $name [llength $pins] [expr {$first - $mean}] [expr {$last - $mean}]]
      incr early [llength $pins]
      continue
    }
    set before $first
    set buffers [clock_delay_to [$block findNet $name] "" [list clock_leaf_extreme $pins $clock $corner min] \
      [expr {$mean - $window / 4}] [expr {$window / 2}] $buffer port_delay 8]
    set first [clock_leaf_extreme $pins $clock $corner min]
    lappend report [format "  %s: %d port registers, %d delay buffers, earliest %+.1f then %+.1f ps" \
      $name [llength $pins] $buffers [expr {$before - $mean}] [expr {$first - $mean}]]
    incr delayed [llength $pins]
    if {$first < $mean - $window} { incr early [llength $pins] }
  }
  return [linsert $report 0 [format "port registers of %s against its mean %.1f ps (%s corner, window %.1f ps): %d registers on %d leaf nets, %d delayed, %d still early, %d late" \
    $clock $mean $corner $window $count [dict size $leaves] $delayed $early $late]]
}
