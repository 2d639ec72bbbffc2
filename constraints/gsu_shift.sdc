# gsu scan shift constraints

# Define the clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10% wherever the slice netlists are read flat.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
    set_timing_derate -early 1.10 -cell_check $views
    set_timing_derate -late 1.10 -cell_check $views
  }
}

# Model port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
# Flat timing also sees the slices' registers, so it names the pin that the
# top's own registers give.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# Budget every port for the tester
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
