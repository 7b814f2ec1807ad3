set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBERTY
# The kit names its corners SS (0.63 V, 100 C), TT and FF (0.77 V, 25 C).
# LVT comes first, so it gives the flops, ties and clock buffers.
set vt_flavors {LVT SLVT RVT}
set vt_suffix {LVT L SLVT SL RVT R}

proc corner_libs {corner {flavors {}}} {
  global lib_dir vt_flavors
  if {$flavors eq ""} { set flavors $vt_flavors }
  set files {}
  foreach vt $flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

# The SRAM has a single view, characterised at 0.7 V and 25 C.
set sram_master fakeram_256x128
set sram_lib $lib_dir/$sram_master.lib

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef $lef_dir/$sram_master.lef

# CELL CHOICES
# Flops that have no scan twin (SDFH) stay out, so scan insertion can swap every flop in place.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDF*
}
set icg_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# LAYERS
set site_name asap7sc7p5t
set row_height 0.270
set power_nets {VDD VSS}
