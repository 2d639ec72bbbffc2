# gsu global route

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/3_place.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route globally and fail on overflow
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -congestion_report_file $report_dir/3_grt_congestion.rpt -verbose

# Time on the routed estimates
estimate_parasitics -global_routing
report_stage 3_grt
save_stage 3_grt
