# gsu functional constraints

# Define the clock
create_clock -name clk -period 888.889 [get_ports clk]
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

# Budget the ingress, west edge
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$outside -max 360 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Budget the egress, north edge
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Hold scan enable low. It changes only between shift and capture, at the
# tester clock, and the shift mode times it live.
set_case_analysis 0 [get_ports scan_en]

# Budget reset and scan, south edge
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
