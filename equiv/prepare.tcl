yosys -import

set level $::env(LEVEL)
set source $::env(SOURCE)
set out_dir $::env(OUT_DIR)
set revision $::env(REVISION)
file mkdir $out_dir

# BLACK BOXES
# The SRAM and the clock gate cell are read from their Liberty views, so both revisions see the
# same pins and no behaviour.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set blackboxes {fakeram_256x128 ICGx1_ASAP7_75t_R}

# ELABORATION
set files [list $source/rtl/common/erc_pkg.sv]
foreach file [lsort [glob $source/rtl/common/*.sv]] {
  if {[file tail $file] ne "erc_pkg.sv"} { lappend files $file }
}
lappend files {*}[lsort [glob $source/rtl/slice/*.sv]]
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
if {$level eq "erc_top"} {
  lappend files {*}[lsort [glob $source/rtl/top/*.sv]]
  lappend slang_args --blackboxed-module erc_slice
  lappend blackboxes erc_slice
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $level

# FLAT NETLIST WITH NAMED REGISTERS
# No opt pass runs here, so every register keeps the name its RTL gave it.
yosys proc
flatten
opt_clean
memory_collect
memory_map
opt_clean

# Each black box instance is cut out: its inputs become outputs (compare points) and its outputs
# become inputs shared by both revisions.
set cut {}
foreach module $blackboxes { lappend cut t:$module }
expose -evert {*}$cut
opt_clean
check -assert

yosys rename $level $revision
write_rtlil $out_dir/$revision.il
write_json $out_dir/$revision.json
