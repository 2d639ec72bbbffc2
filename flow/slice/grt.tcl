# Slice global route

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Route, keeping the result even with overflow so that it can be reported
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -allow_congestion -verbose

# Repair setup and hold with global route parasitics, rerouting what moved
estimate_parasitics -global_routing
read_constraints
report_stage 5_grt_before_repair
global_route -start_incremental

# Repair slew on the routed wires
# Placement repairs slew on estimated wires only, and the clock tree's repair adds load. Run 14
# left a flop's 83-load net at 416 ps at FF, against the 320 ps limit.
repair_design_all_nets -slew_margin $::env(SLEW_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
# Check the SRAM inputs' hold with more margin than the rest, because their
# long wires come out faster routed than estimated. The constraints' 10% is
# restored after repair, so that the reports read as sign-off does.
set srams [get_lib_cells */fakeram_256x*]
set_timing_derate -early -cell_check $::env(SRAM_HOLD_DERATE) $srams
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
set_timing_derate -early -cell_check 1.10 $srams
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_grt_congestion.rpt
check_placement -verbose

# Time with global route parasitics
estimate_parasitics -global_routing
read_constraints
report_stage 5_grt
report_cell_mix 5_grt
report_clock_latencies 5_grt
save_stage 5_grt
