source [file dirname [file normalize [info script]]]/../common.tcl
source $flow_dir/erc_slice/settings.tcl

open_stage $out_dir/1_floorplan.odb
check_macros

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5, which are also the slice's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# SRAM GRID
# The SRAM's supply bars run on M4 across its width, so the M5 straps above them only add vias.
# The cell grid loses its vias inside this halo. Rows end at the placement halo (macro_halo), so
# the rail on that edge, which the last row of cells uses, must lie outside it: with the full
# macro_halo here r23's VSS rail at y 93.96 um had no via for 45 um under the tag and metadata
# arrays, and the clock root buffer on it dropped 9.97 mV (1.42%). The halo is one row less.
set grid_halo_y [expr {$macro_halo - $row_height}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $grid_halo_y $macro_halo $grid_halo_y]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# CHECKS
check_supplies
save_stage 2_pdn.odb
