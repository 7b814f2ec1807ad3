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

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# North: each slice's response channel above it, the lookup ports at the centre.
# South: the AXI4 read manager at the centre. West: AXI4-Lite, clocks, resets, scan and test.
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
set_io_pin_constraint -pin_names [ports_matching {m_axi_*}] \
  -region bottom:[expr {$centre - $axi_span / 2}]-[expr {$centre + $axi_span / 2}]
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
