# gsu_slice scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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
set data_inputs [get_ports {west_row_valid* west_row_data* west_res_credit* east_credit* east_res_valid* east_res_last* east_res_data* rst_n scan_en scan_in*}]
set data_outputs [get_ports {west_credit* west_res_valid* west_res_last* west_res_data* east_row_valid* east_row_data* east_res_credit* scan_out*}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $data_outputs

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port takes 3 ns outside the slice at the shift clock. Scan enable is
# timed live, from shift into capture and back.
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
