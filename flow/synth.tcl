# Synthesis

yosys -import
source [file dirname [info script]]/common.tcl

set top $::env(DESIGN)
set vts $::env(SYNTH_VT_LIST)
set period $::env(CLOCK_PERIOD)
file mkdir $report_dir

# Read cells and macros as black boxes
set liberties [concat [cell_liberties $vts SS] [macro_liberties SS]]
foreach file $liberties {
  read_liberty -lib $file
}

# Elaborate the RTL
read_slang -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map coarse logic flat, with parallel-prefix carries
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
setundef -zero

# Map flops to DFFHQN, which has a scan twin
set dont_use {}
foreach pattern $dont_use_patterns {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [sequential_liberty [lindex $vts 0] SS] {*}$dont_use
opt

# Map logic for delay at the slow corner
set driver BUFx4_ASAP7_75t_[vt_tag [lindex $vts 0]]
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $driver"
puts $handle "set_load 5.0"
close $handle

set liberty_args {}
foreach file [cell_liberties $vts SS] {
  lappend liberty_args -liberty $file
}

# The script restructures with choices, maps for delay and then sizes and buffers.
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $period \
  -script "+strash;dch -f;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -c"

# Clean up and tie constants
splitnets
opt_clean -purge
set tie_vt [vt_tag [lindex $vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_vt H -locell TIELOx1_ASAP7_75t_$tie_vt L
insbuf -buf BUFx2_ASAP7_75t_$tie_vt A Y
opt_clean -purge

# Report and write the netlist
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach file $liberties {
  lappend stat_args -liberty $file
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
