source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/$design/settings.tcl
source $flow_dir/$design/backend.tcl

open_stage $out_dir/4_placed.odb
check_macros
read_constraints $::env(SDC)
set_parasitic_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the
# registers. Their clock pins are held off the tree and hung on it afterwards at a chosen depth.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# SLICE CLOCK TRUNK
# At the top, the slices' clock pins are held off the tree builder too. The clock runs on a trunk of
# its own to a point beside each slice, where it splits into the slice's leaf and the root of that
# slice's region of top registers (flow/clock_trunk.tcl).
source $flow_dir/clock_trunk.tcl
set trunk_leaves {}
set clock_nets {}
if {[info exists slice_trunk]} {
  set slice_pins [trunk_detach [dict get $slice_trunk master] [dict get $slice_trunk pin]]
  if {![llength $slice_pins]} { error "no [dict get $slice_trunk master] instance to put on the trunk" }
  set clock_port [[$block findBTerm [dict get $slice_trunk clock]] getNet]
  set die_top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  set south [expr {[dict exists $slice_trunk south] ? [dict get $slice_trunk south] : ""}]
  set trunk_leaves [trunk_build $clock_port $slice_pins $clock_root_buffer \
    [expr {$die_top - [dict get $slice_trunk inset]}] [dict get $slice_trunk step] $south $channel]
  set trunk_head [$block findInst slice_trunk_main_1]
  set trunk_assigned [trunk_assign_regions $clock_port $trunk_head $trunk_leaves]
  puts "slice trunk: [llength $slice_pins] slices, [llength $trunk_leaves] regions, [llength $trunk_assigned] sinks in their regions"
}

# SPLIT ROOTS
# Where the builder's latency balancing is left out, each root (a slice's region, or a clock named in
# split_clocks) gets a buffer for its registers and one for its gates, and trees are built only below
# those and below the gates; the groups are balanced after the tree.
set split_roots {}
foreach leaf $trunk_leaves { lappend split_roots [list [lindex $leaf 4] [lindex $leaf 0]] }
set split_ports [expr {[info exists split_clocks] ? $split_clocks : {}}]
set region_splits {}
if {[llength $split_roots] || [llength $split_ports]} {
  foreach root $split_roots {
    foreach split [clock_split_ungated {*}$root $clock_root_buffer] {
      lappend clock_nets [$split getName]
      foreach iterm [$split getITerms] {
        if {[$iterm isOutputSignal]} { lappend region_splits [$iterm getInst] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_nets [[[$inst findITerm GCLK] getNet] getName] }
  }
  foreach port $split_ports {
    foreach split [clock_split_ungated [[$block findBTerm $port] getNet] $port $clock_root_buffer] {
      lappend clock_nets [$split getName]
    }
  }
  global_connect
  puts "split roots: [expr {[llength $split_roots] + [llength $split_ports]}], trees under [llength $clock_nets] nets"
}

# TREE
# Clock wires are estimated on M5, where the tree is routed, instead of the kit's average layer.
set_wire_rc -clock -layer $clock_wire_layer

# The builder clones the driver of a root net whose sinks lie in far-apart clusters, such as a
# region's north and south strips, and builds no tree below the clone: in r13 a clone of
# clk_ungated_u_slice4 drove 197 flops directly (508 ps of slew), and the gate balance left them out.
# A fixed driver is never cloned, so the regions' split buffers are held FIRM while the tree is built.
foreach inst $region_splits { $inst setPlacementStatus FIRM }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets \
  {*}[expr {[info exists clock_tree_options] ? $clock_tree_options : {}}] \
  {*}[expr {[llength $clock_nets] ? [list -clk_nets [join $clock_nets " "]] : {}}]
set ::clock_tree_built 1
foreach inst $region_splits { $inst setPlacementStatus PLACED }
# The balancing below needs only propagated clocks; the SDC is read again once it is done.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# Where the tree is built without insertion delays, each group of registers (a root's ungated ones,
# each gate's) is delayed at its own pin until it meets the latest group of its root
# (flow/clock_trunk.tcl).
set gate_report {}
if {[info exists gate_balance]} {
  set gate_report [clock_balance_gates {*}$gate_balance $clock_delay_buffer 8]
}

# SRAM CLOCK TAPS
# Each SRAM gets a buffer beside its clock pin, fed from the ungated tree net nearest to it whose
# arrival leaves the planned lead ahead of the registers' mean. The tap climbs one level while the
# pin still arrives too late.
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc ungated_tree_buffer {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

proc tap_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
    }
  }
  return ""
}

set register_mean [mean_clock_arrival clk $clock_tap_corner]
set target [expr {$register_mean - $sram_clock_lead}]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated_tree_buffer $inst]} continue
  lassign [$inst getLocation] x y
  lappend taps [list [[$inst findITerm Y] getNet] [pin_arrival [$inst getName]/Y] $x $y]
}
if {![llength $taps]} { error "no ungated clock tree buffer to tap" }

set tap_report {}
set index 0
foreach entry $sram_pins {
  lassign $entry pin original
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival x y
    if {$arrival > $target - $sram_buffer_ps} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {$distance + ($target - $sram_buffer_ps - $arrival)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  if {$best eq ""} { error "no clock tree net early enough for [[$pin getInst] getName]" }
  set tap_net [lindex $best 0]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $pin connect $sram_net
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
  $driver setLocation [expr {round($pin_x - 2 * $dbu)}] [expr {round($pin_y)}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $tap_net
  [$driver findITerm Y] connect $sram_net
  global_connect
  estimate_parasitics -placement
  set name [[$pin getInst] getName]/clk
  for {set climb 0} {$climb < 3 && [pin_arrival $name] > $target + $sram_lead_tolerance} {incr climb} {
    set parent [tap_parent $tap_net]
    if {$parent eq "" || [llength [$parent getBTerms]]} break
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $parent
    set tap_net $parent
    estimate_parasitics -placement
  }
  # With the groups delayed at their own pins, no ungated tree buffer may arrive between the root and
  # the lead, so an early pin gets delay buffers beside its own buffer.
  clock_delay_to $tap_net "" [list pin_arrival $name] $target [expr {2 * $sram_lead_tolerance}] \
    $clock_delay_buffer sram_${index}_delay 16 $driver
  incr index
}
foreach entry $sram_pins {
  set pin [lindex $entry 0]
  set name [[$pin getInst] getName]/clk
  lappend tap_report [format "%-32s arrival %6.1f ps, registers' mean %6.1f ps, lead %5.1f ps" \
    $name [pin_arrival $name] $register_mean [expr {$register_mean - [pin_arrival $name]}]]
}

# REGION BALANCE
# Every region's registers and every slice's registers (its pin's arrival plus its timing view's
# insertion) are delayed to the latest of them, a region at its root and a slice at its leaf.
set trunk_report {}
if {[llength $trunk_leaves]} {
  estimate_parasitics -placement
  set view [lindex [split [string trim $::env(EXTRA_LIBS)]] 0]
  set insertion [trunk_view_insertion $view [dict get $slice_trunk master] [dict get $slice_trunk pin]]
  set trunk_report [trunk_balance $trunk_leaves [trunk_register_regions $trunk_leaves] $insertion \
    [dict get $slice_trunk tolerance] $clock_delay_buffer 10]
}

# CLOCK MATCHING
# A clock that must meet another's insertion gets buffers at its root until its registers' mean
# arrival is within half the tolerance.
set match_report {}
if {[info exists clock_match]} {
  lassign $clock_match follower leader tolerance
  set leader_mean [mean_clock_arrival $leader $clock_tap_corner]
  set step [clock_delay_to [[$block findBTerm $follower] getNet] "" \
    [list mean_clock_arrival $follower $clock_tap_corner] $leader_mean $tolerance $clock_delay_buffer ${follower}_delay \
    64 "" 1]
  set leader_mean [mean_clock_arrival $leader $clock_tap_corner]
  set follower_mean [mean_clock_arrival $follower $clock_tap_corner]
  lappend match_report [format "%s mean arrival %.1f ps against %s %.1f ps after %d root buffers (tolerance %.0f ps)" \
    $follower $follower_mean $leader $leader_mean $step $tolerance]
  if {abs($follower_mean - $leader_mean) > $tolerance} {
    error [lindex $match_report end]
  }
}

# PORT REGISTERS
# Leaf nets whose port registers come before the window of their clock's mean arrival are delayed
# (flow/clock_trunk.tcl); port_balance gives a clock, a corner and a window in ps for each clock.
if {[info exists port_balance]} {
  set port_report {}
  foreach {clock corner window} $port_balance {
    lappend port_report {*}[clock_balance_ports $clock $corner $window $clock_delay_buffer]
  }
  foreach line $port_report { puts "ports: $line" }
  set handle [open $report_dir/port_registers_cts.txt w]
  puts $handle [join $port_report \n]
  close $handle
}

# CLOCK CELLS HELD
# Timing repair swaps cells on the clock paths to a faster threshold voltage when that gains setup. In
# r22 the repair after global routing took the trunk's east half to SL, and the east regions then
# arrived about 100 ps before the west ones. Every buffer and inverter from a clock port down to the
# registers and macros is therefore held as the tree left it. Clock gates stay free, since their
# enables are data that repair may buffer, and a held cell's pins can't be reconnected (ODB-0370).
# global_connect passes held cells by, so the supplies are connected first.
global_connect
set clock_cells 0
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set visited {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
    if {![string match ICG* $master]} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend pending [$output getNet] }
    }
  }
}
if {!$clock_cells} { error "no clock tree cell was found below the clock ports" }
puts "clock cells held: $clock_cells"

# CONSTRAINTS ON THE TREE
# Port budgets count from the register nearest the clocks' mean arrival when the SDC is read, and the
# balancing above delays the groups unevenly, so the SDC is read only once all of it is done: the
# budget procedures refuse a second reference pin on a port, so there is one read after the tree.
read_constraints $::env(SDC)
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  lappend match_report [format "%s mean arrival: slow %.1f ps, fast %.1f ps" $name \
    [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}

# SCAN CHAINS
# Restitched by leaf clock net now that the tree exists (flow/scan_restitch.tcl).
source $flow_dir/scan.tcl
source $flow_dir/scan_restitch.tcl
set handle [open $report_dir/scan_chains_cts.txt w]
foreach line [scan_restitch $scan_chains 10.0 [expr {[info exists scan_order] ? $scan_order : "columns"}]] {
  puts $handle $line
  puts "scan: $line"
}
close $handle
# The new scan nets get buffers where they are long, before timing repair.
estimate_parasitics -placement
repair_design

# LEGALIZATION
global_connect
detailed_placement
estimate_parasitics -placement
report_stage_timing tree

# TIMING REPAIR
# scan_en is released for hold repair, so the shift paths between neighbours in a chain are
# repaired with the functional ones.
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
# Delay cells are free for hold repair only, where the design lists them.
if {[info exists hold_cells]} { unset_dont_use $hold_cells }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
if {[info exists hold_cells]} { set_dont_use $hold_cells }
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement

# The hold buffers on the input ports' paths (about 150 ps of hold at both corners, from 5% derates
# on 1.05 ns of insertion) cost up to 60 ps of setup once legalized, so setup is repaired again,
# keeping every buffer: in a scratch trial at the top the worst slack went from -187.8 to -101.9 ps and
# hold from -13.8 to -10.0 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set handle [open $report_dir/clock_tree.txt w]
puts $handle [format "registers' mean clock arrival (%s): %.1f ps" $clock_tap_corner $register_mean]
foreach line [concat $gate_report $tap_report $trunk_report $match_report] { puts $handle $line }
close $handle
report_clock_skew -setup -digits 1 >> $report_dir/clock_tree.txt
report_clock_skew -hold -digits 1 >> $report_dir/clock_tree.txt
foreach line [concat $gate_report $tap_report $trunk_report $match_report] { puts $line }
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

check_supplies 0
check_constraints func
report_stage_timing cts
if {[file exists $flow_dir/$design/paths.tcl]} {
  source $flow_dir/$design/paths.tcl
  report_key_paths cts
}
report_cell_counts cts
check_vt_mix
save_stage 5_cts.odb
