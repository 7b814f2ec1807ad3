source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/$design/backend.tcl
source $flow_dir/$design/routing.tcl
source $flow_dir/$design/paths.tcl
source $flow_dir/scan_restitch.tcl

set corners [string trim $::env(CORNERS)]
if {$corners ne "slow fast"} { error "the functional ECO needs the corners slow fast, not $corners" }
set work_dir $out_dir/eco
file mkdir $work_dir
file delete $out_dir/8_eco.odb

# The base database comes in STAGE_DB; the patched RTL's netlist is this folder's synth.v.
open_stage $::env(STAGE_DB)
check_macros
set block [ord::get_db_block]
set db [ord::get_db]

# BASE NETLIST
# Every logic cell with its signal pins, for the patch finder and the cell count.
set handle [open $work_dir/base_netlist.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $handle "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { puts $handle "net [$net getName] [$net getSigType]" }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [$inst getLocation] x y
  puts $handle "inst [$inst getName] [$master getName] $x $y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $handle "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}
close $handle

# PATCH
# flow/eco_patch.py compares the patched RTL's netlist with the base, proves its boundary nets and
# the patched pins with z3, and writes the edits.
exec python3 $flow_dir/eco_patch.py --base $work_dir/base_netlist.txt --eco $out_dir/synth.v \
  --work $work_dir/proofs --patch $work_dir/patch.txt --report $report_dir/eco_patch.txt >@ stdout 2>@ stderr

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc find_object {kind name} {
  global block
  set object [switch $kind {
    inst { $block findInst $name }
    net { $block findNet $name }
    port { $block findBTerm $name }
  }]
  if {$object eq "NULL"} { error "eco patch names $kind $name, which the database does not hold" }
  return $object
}

# Nets whose pins change lose their wires; destroyed nets are dropped from the list again.
set touched {}
set added {}
set counts {}
set handle [open $work_dir/patch.txt]
foreach line [split [string trimright [read $handle]] \n] {
  set fields [split $line " "]
  set action [lindex $fields 0]
  dict incr counts $action
  switch $action {
    create_net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    create_inst {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco patch: no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect - disconnect {
      lassign $fields - name pin net_name
      set iterm [[find_object inst $name] findITerm $pin]
      if {$iterm eq "NULL"} { error "eco patch: $name has no pin $pin" }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      if {$action eq "connect"} {
        $iterm connect [find_object net $net_name]
        dict set touched $net_name 1
      }
    }
    connect_port {
      lassign $fields - name net_name
      set bterm [find_object port $name]
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
      $bterm connect [find_object net $net_name]
      dict set touched $net_name 1
    }
    destroy_inst {
      set inst [find_object inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
      }
      odb::dbInst_destroy $inst
    }
    destroy_net {
      set net [find_object net [lindex $fields 1]]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco patch: net [$net getName] still has pins"
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    default { error "eco patch: unknown edit $line" }
  }
}
close $handle
puts "eco patch: [join [lmap {action count} $counts {string cat $action " " $count}] {, }]"
global_connect

# PLACEMENT OF NEW CELLS
# Fill is taken out within a few microns of each new cell so the legalizer finds sites beside its
# spot. Every other cell is locked for the legalizer, so only new cells move.
set window_x [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set window_rows 3
set row_step [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set windows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_step}]
  for {set r [expr {$row - $window_rows}]} {$r <= $row + $window_rows} {incr r} {
    dict lappend windows $r [list [expr {$x - $window_x}] [expr {$x + $window_x}]]
  }
}
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set fillers_removed 0
set locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_step}]
    if {[dict exists $windows $row]} {
      foreach span [dict get $windows $row] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          odb::dbInst_destroy $inst
          incr fillers_removed
          break
        }
      }
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco placement: [llength $added] new cells, $fillers_removed fillers taken out, [llength $locked] cells locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# PORT BUFFERS
# An input that the base left unread (req0_spare) has no port buffer, and the patch's loads on it
# get one beside the pin, as every other input has.
set_parasitic_estimates
set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $touched [$net getName]]} continue
  if {![llength [$net getITerms]]} continue
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_step)}]
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -location [list $x $y] -buffer_name eco_port_buffer -net_name eco_port_net]
  lappend buffers [sta::sta_to_db_inst $buffer]
  puts "eco ports: [get_full_name $buffer] buffers input [$bterm getName]"
}

# SLEW OF PATCHED NETS
# A new load can join a base net at its root, far from the branch of the base's buffering that
# serves its place. r26's first ECO joined two new gates to reset_n at the reset synchronizer, and
# the net's far pins read 377.3 and 344.6 ps against the 320 ps limit at SS. Each patched net over a
# limit on placement estimates gets a buffer beside its driver that drives the new loads, so that
# the base's part of the net keeps its load.
estimate_parasitics -placement
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits -digits 1
set text [sta::redirect_string_end]
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set slow_nets {}
foreach {- name} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
  set net [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
  if {[dict exists $touched $net] && $net ni $slow_nets} { lappend slow_nets $net }
}
foreach name $slow_nets {
  set loads {}
  set driver ""
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $new_names [$inst getName]]} {
      lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads] || $driver eq ""} {
    puts "eco slew: $name is over a limit on placement estimates but has no new load to buffer"
    continue
  }
  lassign [$driver getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set buffer [insert_buffer -net [get_nets $name] -load_pins $loads -buffer_cell $port_buffer \
    -location [list $x $y] -buffer_name eco_slew_buffer -net_name eco_slew_net]
  lappend buffers [sta::sta_to_db_inst $buffer]
  puts "eco slew: [get_full_name $buffer] drives the [llength $loads] new loads of $name"
}
if {[llength $buffers]} {
  # Fill is taken out around each buffer, wider than around the new cells, since the strips along
  # the pins are full.
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    set row [expr {$y / $row_step}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
      lassign [$inst getLocation] fx fy
      if {abs($fy / $row_step - $row) <= 3 * $window_rows && abs($fx - $x) <= 3 * $window_x} {
        odb::dbInst_destroy $inst
        incr fillers_removed
      }
    }
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $buffers} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  lappend added {*}$buffers
}
puts "eco slew: [llength $slow_nets] patched nets over a slew limit, [llength $buffers] buffers"

foreach inst $added {
  foreach net [lmap iterm [$inst getITerms] {$iterm getNet}] {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}

# ROUTING OF TOUCHED NETS
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "eco routing: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_functional.rpt

# DETAILED ROUTE
# On a re-read routed database the router can stop with DRT-1231 on a pin that the patch did not
# touch, which has lost its last access point among the new wires. That net loses its wires too and
# the router runs again, up to four attempts.
set report $report_dir/route_eco_functional_drc.rpt
set route_start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $report -droute_end_iter $route_end_iteration -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -line -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins] || $attempt == 4} {
    error "detailed route stopped in attempt $attempt: $message"
  }
  foreach {- pin} $pins {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name] || [set inst [$block findInst $inst_name]] eq "NULL"} {
      error "DRT-1231 names $pin, which is no instance pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "eco routing: $pin had no access point, [$net getName] is routed again"
  }
}
set handle [open $report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts [format "eco routing: detailed route took %d s in %d attempts, %d violations left" \
  [expr {[clock seconds] - $route_start}] $attempt $violations]
if {$violations} { error "eco routing: $violations violations left by the router, see $report" }

# FILL
# Gaps are filled with fillers of every threshold voltage in use, under a prefix of their own so that
# the names of the base fill stay free.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement -verbose
check_supplies 0
save_stage 8_eco.odb

# SCAN CHAINS
# Each chain is walked from its scan input, in the format of the tree stage's report.
set handle [open $report_dir/scan_chains_eco.txt w]
foreach index [dict get $scan_chains clk] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set leaves {}
  while {1} {
    set next [scan_chain_next $net]
    if {[llength $next] != 1} { error "chain $index branches or ends at [$net getName]" }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "scan_out\[$index\]"} { error "chain $index ends at [$next getName]" }
      break
    }
    set inst [$next getInst]
    lappend flops [$inst getName]
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    set net [[$inst findITerm QN] getNet]
  }
  set line [format "chain %2d  clock %-8s  %5d flops  %4d leaf nets  from %s to %s" \
    $index clk [llength $flops] [dict size $leaves] [lindex $flops 0] [lindex $flops end]]
  puts $handle $line
  puts "scan: $line"
}
close $handle

# TIMING ON EXTRACTED WIRES
# Extraction runs in a session of its own (it rewrites the wires of the database it runs on). The SDC
# measures the clocks' mean arrival as it is read, so the SPEF is read before it and again after.
set ::env(EXTRACT_DB) $out_dir/8_eco.odb
set ::env(EXTRACT_SPEF) $work_dir/8_eco.spef
exec openroad -no_init -no_splash -exit $flow_dir/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners { read_spef -corner $corner $work_dir/8_eco.spef }
set ::clock_tree_built 1
read_constraints $::env(SDC)
foreach corner $corners { read_spef -corner $corner $work_dir/8_eco.spef }
report_stage_timing eco_functional
report_key_paths eco_functional
foreach corner $corners {
  puts [format "eco timing at %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
}
