# gsu detailed route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/nets.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_grt.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "5_grt.odb holds no global route"
}

# Name nets apart from instances before the route's parasitics are written
rename_clashing_nets

# Check for antenna rules
# The ASAP7 technology LEF has none, so there is no diode cell and nothing to repair.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  fail "$antenna_layers layers have antenna rules, which this flow does not repair"
}

# Fill free sites with decap before routing
# The router then keeps its wires clear of the decap's M1. The placer fills a gap only whole,
# so the filler cells that close each gap are taken out again and put back when finishing.
set fill_masters {}
foreach name [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)] {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    fail "decap or fill cell $name not found"
  }
  lappend fill_masters $name
}
filler_placement -prefix DECAP_ $fill_masters
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose
set decaps 0
set decap_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    incr decaps
    set master [$inst getMaster]
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "decap: %d cells, %.1f um2" $decaps $decap_area]

# Route on the guides' layers
set route_drc $report_dir/6_route_drc.rpt
file delete -force $route_drc
detailed_route -output_drc $route_drc -drc_report_iter_step 1 -verbose 1

# Count the router's markers, and the nets left without wires
set markers 0
if {[file exists $route_drc]} {
  set handle [open $route_drc]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# Keep a database with markers under a name of its own, so that make never takes it for a
# clean route
file mkdir $report_dir
set handle [open $report_dir/6_route.summary.rpt w]
puts $handle "drc_markers $markers"
puts $handle "unrouted_nets [llength $unrouted]"
puts $handle [format "decap_cells %d decap_area_um2 %.1f" $decaps $decap_area]
close $handle
puts [exec cat $report_dir/6_route.summary.rpt]
if {$markers || [llength $unrouted]} {
  save_stage 6_route_failed
  fail "detailed route left $markers DRC markers and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}
save_stage 6_route

# Time with extracted parasitics
extract_stage_parasitics 6_route
report_stage 6_route
report_cell_mix 6_route
report_clock_latencies 6_route
