# gsu routed repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/nets.tcl
source $::env(FLOW_DIR)/top/clock_split.tcl

set ::clock_tree_built 1
load_stage $build_dir/6_route.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Time with the route's extracted parasitics, one annotation for each corner
foreach scene [sta::scenes] {
  read_spef -corner $scene $build_dir/6_route.spef
}
report_stage 6_eco_before_repair

# Take the decap out, so that repair buffers find free sites
# Decap goes back into the gaps before the route is mended.
set decap_masters {}
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    dict set decap_masters [[$inst getMaster] getName] 1
    odb::dbInst_destroy $inst
  }
}

# Note each cell's master and place, and each net's pins, to find what the repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# Give far clock sinks a leaf buffer of their own
# On run 9 a scan tail flop at the south edge hung 76 um from its leaf buffer, with 135 ps of
# clock slew at TT and 76 ps of port skew.
split_far_clock_sinks $::env(CLOCK_SPLIT_UM) clkbuf_eco_split

# Repair slew, then setup, then hold, on the extracted wires
repair_design -slew_margin $::env(SLEW_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Legalize new and resized cells only
# Every cell that kept its master is locked, so that the routed cells stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List the nets whose pins changed or moved
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets that are new or gained or lost a pin
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: $added cells added, $resized resized or moved, [dict size $touched] nets to route again"

# Drop the touched nets' wires and route them again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

# Put decap back into the free sites
filler_placement -prefix DECAP_ [concat [dict keys $decap_masters] $::env(FILL_CELLS)]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose

# Mend the route
set route_drc $report_dir/6_eco_drc.rpt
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
set handle [open $report_dir/6_eco.summary.rpt w]
puts $handle "cells_added $added"
puts $handle "cells_resized_or_moved $resized"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "drc_markers $markers"
puts $handle "unrouted_nets [llength $unrouted]"
close $handle
puts [exec cat $report_dir/6_eco.summary.rpt]
if {$markers || [llength $unrouted]} {
  save_stage 6_eco_failed
  fail "the repair's route left $markers DRC markers and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}
save_stage 6_eco

# Time with extracted parasitics
extract_stage_parasitics 6_eco
report_stage 6_eco
report_cell_mix 6_eco
report_clock_latencies 6_eco
