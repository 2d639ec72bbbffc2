# gsu placement

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_3_scan.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Stitch the chains by location and build the scan enable tree
source $::env(FLOW_DIR)/top/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# Give the slices' scan enables a branch of their own
# The tree groups each slice pin with nearby flops and leaves hundreds of um of wire on one leaf
# buffer. The slice pins get a net of their own from the port instead, which repair buffers.
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
set slice_enable [odb::dbNet_create $block scan_enable_slices]
set slice_driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)] scan_enable_slices]
[$slice_driver findITerm A] connect [$enable_port getNet]
[$slice_driver findITerm Y] connect $slice_enable
set port_box [$enable_port getBBox]
$slice_driver setLocation [$port_box xMin] [expr {[$port_box yMax] + 2000}]
$slice_driver setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm scan_en]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $slice_enable
  if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set leaf [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old
  }
}
save_stage 3_1_gpl

# Buffer the ports and repair slew, load and fanout
# Each tied slice input gets a tie cell of its own beside its pin, in the channel it faces.
estimate_parasitics -placement
set first_vt [vt_tag [lindex $::env(VT_LIST) 0]]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$first_vt
repair_design
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$first_vt/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$first_vt/L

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
save_stage 3_place
