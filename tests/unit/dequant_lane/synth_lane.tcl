yosys -import

set repo $::env(REPO)
set cell_libs [lsort [glob lib/*_SS_*.lib]]
set dff_libs [lsearch -all -inline $cell_libs *SEQ*]
set cell_libs [lsearch -all -inline -not $cell_libs *SEQ*]

# MERGED CELL LIBRARY
# ABC stopped with a segmentation fault on some sets of several -liberty files, so the
# combinational libraries are joined into one file here (shared header, all cells).
set merged [open merged_cells.lib w]
set first 1
foreach lib $cell_libs {
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  set start [lindex [regexp -inline -indices {\n\s*cell\s*\(} $text] 0 0]
  set stop [string last "\}" $text]
  if {$first} {
    puts -nonewline $merged [string range $text 0 [expr {$start - 1}]]
    set first 0
  }
  puts -nonewline $merged [string range $text $start [expr {$stop - 1}]]
}
puts $merged "\}"
close $merged

# READ
read_liberty -lib merged_cells.lib
foreach lib $dff_libs {
  read_liberty -lib $lib
}
read_slang $repo/rtl/slice/erc_dequant_lane.sv --top erc_dequant_lane
hierarchy -check -top erc_dequant_lane

# GENERIC SYNTHESIS
# Adders use a parallel-prefix carry tree instead of the default Brent-Kung one.
set prefix han-carlson
if {[info exists ::env(PREFIX_ADDER)]} {
  set prefix $::env(PREFIX_ADDER)
}
synth -top erc_dequant_lane -flatten -run begin:fine
techmap -map +/techmap.v -map +/choices/$prefix.v
synth -top erc_dequant_lane -run fine:
opt_clean -purge

# MAPPING
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
set dff_args {}
foreach lib $dff_libs {
  lappend dff_args -liberty $lib
}
dfflibmap {*}$dff_args {*}$dont_use
set constraints [open abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
# The target covers only the logic between flops, so it leaves room below the 1176 ps period
# for clock-to-q, setup, uncertainty and wires.
set period 900
if {[info exists ::env(ABC_PERIOD)]} {
  set period $::env(ABC_PERIOD)
}
abc -D $period -constr abc.constr -liberty merged_cells.lib {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys rename -wire -suffix _reg t:*DFF*

# REPORTS
tee -o stat.txt stat -liberty merged_cells.lib {*}$dff_args
write_verilog -noattr -noexpr erc_dequant_lane.v
