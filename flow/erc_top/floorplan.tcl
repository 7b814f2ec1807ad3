source [file dirname [file normalize [info script]]]/../common.tcl
source $flow_dir/erc_top/settings.tcl

# NETLIST
read_timing_views
read_physical_views
read_verilog $out_dir/synth.v
link_design $design
apply_dont_use

read_constraints $::env(SDC)
check_constraints func

# OUTLINE
# Eight slices in a row, a strip west, north and south, a channel between slices and one east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster erc_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set width [expr {$west_strip + $slices * ($slice_width + $channel)}]
set height [expr {$slice_height + $south_strip + $north_strip}]
puts [format "outline: slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $slice_width $slice_height $width $height [expr {$width / $height}]]
set handle [open $report_dir/outline.txt w]
puts $handle [format "slice_width_um %.3f\nslice_height_um %.3f\nwidth_um %.3f\nheight_um %.3f\naspect %.3f" \
  $slice_width $slice_height $width $height [expr {$width / $height}]]
close $handle

# SCAN FLOPS
source $flow_dir/scan.tcl
scan_swap

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_inset_x $core_inset_y [expr {$width - $core_inset_x}] [expr {$height - $core_inset_y}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Slice s sits at column s from the west, unrotated, so its pins keep the slice's own track grid.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "erc_slice"} continue
  if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    error "slice instance [$inst getName] has no column in the floorplan"
  }
  set x [expr {$west_strip + $index * ($slice_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0 -exact
  incr placed
}
if {$placed != $slices} {
  error "expected $slices slices, found $placed"
}

# UNIT REGIONS
# Each of the top's units is held in the part of the strips where its data flow puts it. The boxes
# come from the slices at the die's centre (centre_slices), found by query, and end at the middles of
# channels and slices, where the clock regions end. Each box keeps its cells under the placement
# density. Buffers that later stages add join no region.
proc unit_region {name box patterns} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  set matched {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {![string match $pattern [$inst getName]]} continue
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      incr members
      dict incr matched $pattern
      break
    }
  }
  foreach pattern $patterns {
    if {![dict exists $matched $pattern]} { error "region $name: no instance matches $pattern" }
  }
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
  set line [format "region %-14s %5d cells %7.1f um2 in %7.1f x %5.1f um at (%.1f, %.1f), %.0f%% of the box" \
    $name $members $area [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {100.0 * $area / $box_area}]]
  puts $line
  set handle [open $report_dir/regions.txt a]
  puts $handle $line
  close $handle
}

file delete $report_dir/regions.txt
proc slice_box {index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst u_slice$index] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}
lassign $centre_slices west east
lassign [slice_box $west] west_x0 slice_y0 west_x1 slice_y1
lassign [slice_box $east] east_x0 - east_x1 -
lassign [slice_box [expr {$west - 1}]] outer_x0 - outer_x1 -
lassign [slice_box [expr {$east + 1}]] - - far_x1 -
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($west_x1 + $east_x0) / 2}]
set west_channel_x [expr {($outer_x1 + $west_x0) / 2}]
set east_channel_x [expr {$east_x1 + ($west_x0 - $outer_x1) / 2}]
set slice_middle [expr {($slice_y0 + $slice_y1) / 2}]

# Queues, arbiter and AR register in the west centre slice's clock region, with that slice's south
# strip registers; the other slices' miss requests are the long hop. The rst_n pin's synchronizer
# joins them, since it gates ARVALID (a register to port path) and its wire from the pin is bounded
# like an asynchronous input's.
unit_region read_manager [list $west_channel_x $core_y0 $centre_x $slice_y0] \
  [list u_read_manager/* u_pin_reset_sync/* [format {g_strip\\\[%d\\\].u_south_strip/*} $west]]
# Read skid and fill bus head in the east centre slice's clock region, beneath the R channel's pins,
# with that slice's south strip registers.
unit_region fill [list $centre_x $core_y0 $east_channel_x $slice_y0] \
  [list u_fill_router/* [format {g_strip\\\[%d\\\].u_south_strip/*} $east]]
# The AXI4-Lite subordinate, the reset sequence and the ctrl_rst_n synchronizer, every ctrl_clk
# flop, in one clock column west of the centre (the east half of slice 2's), so the copy of clk's
# trunk ends at one region root. Its
# inputs have 1,413 ps inside the block for the wire from the west pins. The control registers, the
# lookup ports and the routers are left to the placer: held in a box of their own (r30), the routers
# went to its east end, 200 um from the lookup pins, and the hit and miss counters 700 um from their
# slices' status registers, and the tree stage read -332.5 ps.
unit_region bus [list [expr {($outer_x0 + $outer_x1) / 2}] $slice_y1 $west_channel_x $core_y1] \
  {u_axil/* u_ctrl_reset_sync/* u_reset_sequence/*}
# The core reset synchronizer in the centre channel, at the middle of its fan-out.
unit_region reset [list $west_x1 [expr {$slice_middle - $reset_box_height / 2}] $east_x0 \
  [expr {$slice_middle + $reset_box_height / 2}]] {u_reset_sync/*}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# North: each slice's response channel above it, the lookup ports at the centre.
# South: the AXI4 read manager's AR channel and the R channel under the two centre slices. West: AXI4-Lite, clocks, resets, scan and test.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set centre [expr {$width / 2}]
for {set index 0} {$index < $slices} {incr index} {
  set x [expr {$west_strip + $index * ($slice_width + $channel)}]
  set_io_pin_constraint -pin_names [ports_matching [list rsp${index}_*]] \
    -region top:[expr {$x + 1.0}]-[expr {$x + $slice_width - 1.0}]
}
set_io_pin_constraint -pin_names [ports_matching {lk*}] \
  -region top:[expr {$centre - $lookup_span / 2}]-[expr {$centre + $lookup_span / 2}]
# The R channel under the fill region, the AR channel under the read manager's.
# The handshakes, which pass the reset gate at the centre, at the centre channel.
set handshakes {m_axi_arvalid m_axi_arready m_axi_rvalid m_axi_rready}
set_io_pin_constraint -pin_names {m_axi_arvalid m_axi_arready} -region bottom:[expr {$centre_x - 12.0}]-[expr {$centre_x - 2.0}]
set_io_pin_constraint -pin_names {m_axi_rvalid m_axi_rready} -region bottom:[expr {$centre_x + 2.0}]-[expr {$centre_x + 12.0}]
set_io_pin_constraint -pin_names [lmap name [ports_matching {m_axi_r*}] {expr {$name in $handshakes ? [continue] : $name}}] \
  -region bottom:[expr {$centre_x + 1.0}]-[expr {$east_channel_x - 1.0}]
set_io_pin_constraint -pin_names [lmap name [ports_matching {m_axi_ar*}] {expr {$name in $handshakes ? [continue] : $name}}] \
  -region bottom:[expr {$west_channel_x + 1.0}]-[expr {$centre_x - 1.0}]
set_io_pin_constraint -pin_names [ports_matching {s_axil_* clk ctrl_clk rst_n ctrl_rst_n scan_* test_mode}] \
  -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports without a pin, first: [lrange $unplaced 0 4]"
}

# CHECKS
check_macros
report_cell_counts floorplan
save_stage 1_floorplan.odb
