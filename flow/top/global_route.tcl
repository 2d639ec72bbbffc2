# gsu global route

source $::env(FLOW_DIR)/common.tcl

set ::clock_tree_built 1
load_stage $build_dir/4_cts.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# Route, keeping the result even with overflow so that it can be reported
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -allow_congestion -verbose

# Repair setup and hold with global route parasitics, then route again from scratch
# The incremental router stopped inside setup repair with GRT-0229 (an edge usage of 65535 on a
# 3400 limit) on this design, so the whole design is routed again after the repair instead.
estimate_parasitics -global_routing
read_constraints
report_stage 5_grt_before_repair

# Repair slew on the routed wires
# Placement repairs slew on estimated wires only. On run 9, 71 pins, the clock gate enables
# among them, ended over the 320 ps limit once extracted, so the margin covers that gap.
# Timing repair keeps every buffer, since taking them off undid the slew repair in run 15.
repair_design_all_nets -slew_margin $::env(SLEW_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
grt::clear_route_guides
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -allow_congestion -verbose

# Repair slew again on the new route, with a wider margin, and setup after it
# In run 15, extraction after the detailed route read up to 36% more slew than this estimate on
# the nets that ended over the 320 ps limit.
estimate_parasitics -global_routing
read_constraints
repair_design_all_nets -slew_margin $::env(ROUTE_SLEW_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)

# Repair hold again on this route
# The route after the first hold repair moves the leaf arrivals, and in the trial of run 24 it
# left a scan stitch between two leaves at 5.1 ps at FF. A slew repair is not repeated here,
# because in run 24 one after setup repair strung ten buffers on a register's fanout and left
# -404 ps of setup.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
grt::clear_route_guides
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -allow_congestion -verbose

# Time with global route parasitics
estimate_parasitics -global_routing
read_constraints
report_stage 5_grt

# Count the pins over the slew limit on this estimate, and the signal nets of many loads
# The scan enable counts too, since sign-off checks slew in both modes.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set slew_pins [sta::max_slew_violation_count]
set_case_analysis 0 $scan_enable
set wide_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $::env(FANOUT_TREE_LOADS)} {
    incr wide_nets
  }
}
set handle [open $report_dir/5_grt.summary.rpt w]
puts $handle "slew_pins_over_limit $slew_pins"
puts $handle "signal_nets_over_$::env(FANOUT_TREE_LOADS)_loads $wide_nets"
close $handle
puts [exec cat $report_dir/5_grt.summary.rpt]
report_cell_mix 5_grt
report_clock_latencies 5_grt
save_stage 5_grt

# Write the estimate, to compare with extraction after the detailed route
estimate_parasitics -global_routing -spef_file $build_dir/5_grt_estimate.spef
