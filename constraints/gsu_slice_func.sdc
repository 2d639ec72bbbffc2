# gsu_slice functional mode

# Clock
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs and checks take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x*]

# Port groups
set lane_inputs [get_ports {west_row_valid* west_row_data* west_res_credit* east_credit* east_res_valid* east_res_last* east_res_data*}]
set lane_outputs [get_ports {west_credit* west_res_valid* west_res_last* west_res_data* east_row_valid* east_row_data* east_res_credit*}]
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]

# Drive and load
# The timing views are written without a driving cell, which write_timing_model would fold into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $control_inputs
}
set_load 5 $lane_outputs
set_load 5 $control_outputs

# Hold scan enable low. It changes only between shift and capture, at the
# tester clock, and the shift mode times it live. The scan inputs keep their
# unconditional hold check, so the shift paths are still repaired for hold.
# The timing views keep the enable's arcs, which the top's shift mode reads.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lanes run register to register between neighbouring slices, or between the top's
# router or merge registers and column 0. Of the 858.9 ps left after uncertainty,
# each slice keeps 399 ps and the channel crossing gets 61 ps, so the far side
# takes 460 ps.
set_input_delay {*}$outside -max 460 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 460 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Reset, scan enable and scan data come from the top's ports and reset register,
# with 300 ps outside the top and up to 200 ps of route along the centre channel,
# so the slice keeps 359 ps.
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
