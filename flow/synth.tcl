yosys -import

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set design $::env(DESIGN)
source $flow_dir/$design/settings.tcl
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out_dir $report_dir

proc escape_name {name} {
  return [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]
}

# LIBRARY CELLS
set map_libs [corner_libs SS $synth_vt]
set stat_libs [concat [corner_libs SS] [list $sram_lib]]
foreach lib $stat_libs {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
tee -q -o $report_dir/hierarchy.txt ls

# GENERIC SYNTHESIS
# There is no adder map and no early ABC pass, so the one timing-driven ABC run below maps all arithmetic.
synth -top $design -run :fine
synth -top $design -run fine:check -noabc
opt -purge

# CLOCK GATES
# Inferred gates get SE tied low first, then wired to scan_en through every level above them.
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

set inferred_gates {}
foreach entry [tee -q -s result.string select -list t:$icg_cell] {
  if {[string match {*clockgate*} $entry]} { lappend inferred_gates $entry }
}

set pending {}
foreach entry $inferred_gates { dict set pending [lindex [split $entry /] 0] 1 }
set gated_modules {}
set gated_instances {}
while {[dict size $pending]} {
  set module [lindex [dict keys $pending] 0]
  dict unset pending $module
  if {[dict exists $gated_modules $module]} continue
  dict set gated_modules $module 1
  foreach use [tee -q -s result.string select -list t:[escape_name $module]] {
    set parent [lindex [split $use /] 0]
    dict lappend gated_instances $parent [join [lrange [split $use /] 1 end] /]
    dict set pending $parent 1
  }
}

foreach module [dict keys $gated_modules] {
  add -input scan_en 1 [escape_name $module]
}
foreach entry $inferred_gates {
  set module [lindex [split $entry /] 0]
  yosys cd $module
  connect -port [join [lrange [split $entry /] 1 end] /] SE scan_en
  yosys cd ..
}
dict for {parent instances} $gated_instances {
  yosys cd $parent
  foreach instance [lsort -unique $instances] { connect -port $instance scan_en scan_en }
  yosys cd ..
}
set gate_report [open $report_dir/clock_gates.txt w]
puts $gate_report "inferred clock gates: [llength $inferred_gates]"
foreach entry [lsort $inferred_gates] { puts $gate_report $entry }
close $gate_report

# FLIP-FLOPS
# Registers are named after their outputs, so equivalence and scan keep readable names.
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [corner_libs SS LVT] end] {*}$dont_use_args
opt

# LOGIC MAPPING
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }
abc -script $flow_dir/abc.script -D $clock_period_ps -constr $constraint_file \
  {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
# One tie cell per constant bit, so each can sit beside its load.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
set stat_args {}
foreach lib $stat_libs { lappend stat_args -liberty $lib }
tee -q -o $report_dir/synth_check.txt check -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
