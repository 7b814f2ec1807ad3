# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_tap_corner slow
set sram_clock_lead 60.0
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_ps 25.0
set sram_lead_tolerance 15.0
# Hold repair margin. Flat timing reads hold inside a block a few ps worse than the block alone, and
# sign-off's own 8 ps hold uncertainty is already in the SDC; 10 ps put a buffer on nearly every
# shift path between neighbours on one leaf net (clock to QN 25.8 ps against 26 ps needed).
set hold_margin 5.0
# Delay cells for hold repair. Each input port needs about 110 ps at the fast corner (5% derates on
# 1.08 ns of insertion). r21 put 1,507 BUFx2 hold buffers (17 to 20 ps each at FF) between x 560 and
# 600 um of the south strip, which with the skid filled 80 to 98% of the rows there, and global routing
# overflowed on 2,565 edges in that area. HB4xp67 gives 40 to 50 ps for 1.4 times BUFx2's area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Sign-off holds port registers within 5% of the period of their clock's mean arrival (58.8 ps for
# clk, 117.6 ps for ctrl_clk); early leaf nets are delayed after the region balance.
set port_balance {clk slow 58.8 ctrl_clk slow 117.6}

# ctrl_clk meets clk's insertion at the register bus within 30 ps
set clock_match {ctrl_clk clk 30.0}
set clock_delay_buffer BUFx4_ASAP7_75t_L


# The clock runs on a trunk along the north strip, a repeater at least every step um, to a slice leaf
# and a region root beside each slice. Every region's registers and every slice's registers are then
# brought to one time, within the tolerance (ps) from first to last: half of the 60 ps that the
# budgets leave to the tree between a top register and a slice's registers. One delay buffer is about
# 25 ps, so 10 ps per region could not be reached (r13); regions balanced only to their own slice
# left the top's registers 100 ps apart, which port budgets from the mean arrival can't absorb.
# With south, each region is split at its slice's middle: the south half gets its own root at that
# height (um), fed by a run down the channel west of the slice. In a scratch tree on r25's placement
# the clk port registers then all lay within the window (r25: 268 of 846 outside, -92.7 to +67.1 ps).
set slice_trunk {master erc_slice pin clk clock clk inset 6.0 step 60.0 tolerance 30.0 south 6.0}
# ctrl_clk's registers and gates are split at the end of a copy of clk's path to their region, 3 um
# south of it, as each region's are under its root.
set split_clocks {ctrl_clk}
set shadow_clocks {ctrl_clk 3.0}

# SHADOW TRUNK
# ctrl_clk runs on a copy of clk's path from its port to the region root of the slice column that
# holds its registers: the same masters at the same places, offset south, so both clocks see the same
# cells and wire lengths at every corner (DR-11). The copy is built as soon as the clock tree stage
# has assigned clk's regions (a write trace on trunk_assigned), and the clock is then split at the
# copy's last net instead of at its port.
proc shadow_trunk_build {args} {
  global shadow_clocks trunk_leaves split_clocks clock_nets clock_root_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {clock offset} $shadow_clocks {
    set port_net [[$block findBTerm $clock] getNet]
    set sinks [$port_net getITerms]
    if {![llength $sinks]} { error "shadow trunk: $clock has no sinks" }
    set sum_x 0.0
    foreach iterm $sinks { set sum_x [expr {$sum_x + [lindex [[$iterm getInst] getLocation] 0]}] }
    set sink_x [expr {$sum_x / [llength $sinks] / $dbu}]

    # Region root nearest the registers
    set region_root ""
    foreach leaf $trunk_leaves {
      lassign $leaf name - - root
      if {[string match south_* $name]} continue
      set distance [expr {abs([lindex [$root getLocation] 0] / double($dbu) - $sink_x)}]
      if {$region_root eq "" || $distance < $best} {
        set region_root $root
        set best $distance
      }
    }

    # clk's buffers from the port down to that root
    set path [list $region_root]
    set inst $region_root
    while {![llength [[[$inst findITerm A] getNet] getBTerms]]} {
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "shadow trunk: no driver above [$inst getName]" }
      set path [linsert $path 0 $driver]
      set inst $driver
    }

    set net $port_net
    set step 0
    foreach inst $path {
      lassign [$inst getLocation] x y
      set net [trunk_buffer clk_shadow_${clock}_[incr step] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu - $offset}] $net]
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    foreach split [clock_split_ungated $net $clock $clock_root_buffer] { lappend clock_nets [$split getName] }
    set split_clocks [lsearch -all -inline -not -exact $split_clocks $clock]
    puts [format "shadow trunk: %s on a copy of clk's %d buffers to %s, %d sinks (mean x %.1f um)" \
      $clock [llength $path] [$region_root getName] [llength $sinks] $sink_x]
  }
}

# EMPTY REGIONS
# With the read manager and the fill router in their regions, no top register is left in slice 0's
# south region (r30's first tree stage stopped in the region balance). A region root that got no
# sink is taken off the trunk with the run of repeaters that feeds it, before the balance.
proc trunk_prune_empty {args} {
  global trunk_leaves trunk_assigned
  set used {}
  foreach entry $trunk_assigned { dict set used [lindex $entry 1] 1 }
  set kept {}
  foreach leaf $trunk_leaves {
    lassign $leaf name - - - net
    if {[dict exists $used $name]} {
      lappend kept $leaf
      continue
    }
    # Up from the root's net, while a net feeds nothing but is driven by a buffer of the run
    set removed 0
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver_pin [lindex [$net getITerms] 0]
      if {![$driver_pin isOutputSignal]} break
      set driver [$driver_pin getInst]
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input_net
    }
    puts "clock regions: $name has no top register, $removed buffers taken off the trunk"
  }
  set trunk_leaves $kept
}
trace add variable ::trunk_assigned write trunk_prune_empty
trace add variable ::trunk_assigned write shadow_trunk_build

# The builder's latency balancing is left out; each group of registers under a root (the ungated
# ones, each gate's) is delayed until all are within the tolerance (ps) of the latest. A delay buffer
# is about 25 ps, so 20 ps oscillated in a trial on the slice.
set clock_tree_options {-no_insertion_delay}
set gate_balance {30.0}

# The top's scan pins are on the west edge: chains are cut by rows and walked out and back (r13).
set scan_order rows
