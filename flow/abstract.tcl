source [file dirname [file normalize [info script]]]/common.tcl

open_stage $out_dir/4_placed.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# TIMING MODEL
# Only the slow corner is loaded, so the view gets that corner's delays alone. The SDC is read
# without a driver on the clock.
set ::timing_model_view 1
read_constraints $::env(SDC)
set_parasitic_estimates
estimate_parasitics -placement
write_timing_model -library_name ${design}_slow -cell_name $design $out_dir/${design}_slow.lib
