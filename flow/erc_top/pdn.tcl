source [file dirname [file normalize [info script]]]/../common.tcl
source $flow_dir/erc_top/settings.tcl

open_stage $out_dir/1_floorplan.odb
check_macros

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 in the strips and channels, tied by M5 straps to the M8 and M9 mesh over the die.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset 2.0
# The stacks from M5 to M8 and from M8 to M9 take the deck's cut spacing, which is wider than the
# technology LEF's (V6: 45 nm against 34 nm), and at most six rows, which keeps their M6 pads within
# M6's 640 nm maximum width. r22's grid broke both (V6.S.1-2-3 and M6.W.2).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# SLICE GRID
# Each slice brings its supply out on M5 straps, which the M8 mesh above joins with stacked vias.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells erc_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slice -layers [list $strap_layer M8] -cut_pitch $stack_cut_pitch -max_rows $stack_rows

pdngen

# CHECKS
check_supplies
save_stage 2_pdn.odb
