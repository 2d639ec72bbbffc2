# Slice placement

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_4_scan.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Stitch the chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer the ports, then build the scan enable tree, whose root buffer takes
# the place of the one that buffer_ports puts on scan_en
estimate_parasitics -placement
buffer_ports
source $::env(FLOW_DIR)/scan_enable_tree.tcl
save_stage 3_1_gpl

# Repair slew, load and fanout
# The tie cells go in first: placed after the scan enable tree's repair, they read as
# unconstrained endpoints.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_[vt_tag [lindex $::env(VT_LIST) 0]]/L
estimate_parasitics -placement
repair_design_all_nets

# Repair setup with ideal clocks
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Fail on unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $report_dir/3_place_check_setup.rpt
set findings [string trim [exec cat $report_dir/3_place_check_setup.rpt]]
if {$findings ne ""} {
  puts $findings
  fail "check_setup reports problems, see $report_dir/3_place_check_setup.rpt"
}

report_stage 3_place
report_cell_mix 3_place
save_stage 3_place
