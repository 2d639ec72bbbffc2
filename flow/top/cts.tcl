# gsu clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/channels.tcl

# Load without the constraints, which are read once the tree is built
read_physical_views
read_timing_views {SS FF}
read_db $build_dir/3_place.odb
apply_dont_use
set_parasitics_model
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set channels [measure_channels]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Take every sink off the clock port
# The slice pins go on a trunk of their own and the strip's registers and clock gates on the
# strip's tree, both fed from the port through buffers that the tree builder never sees.
set slice_pins {}
set strip_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] isBlock]} {
    regexp {_c([0-3])$} [[$iterm getInst] getName] -> column
    dict lappend slice_pins $column $iterm
  } else {
    lappend strip_sinks $iterm
  }
  $iterm disconnect
}
if {[dict size $slice_pins] != 4} {
  fail "found slice clock pins in [dict size $slice_pins] columns"
}
puts "cts: [llength $strip_sinks] strip sinks, 8 slice clock pins"

proc clock_path {source points master prefix step} {
  lassign [buffer_path $source $points $master $prefix $step 1] net count
  $net setSigType CLOCK
  return $net
}

# Rise from the pin to the centre channel
set trunk_master $::env(CTS_ROOT_BUFFER)
set step $::env(CLOCK_TRUNK_STEP)
set pin_point [iterm_point [lindex [$clock_port getBPins] 0]]
set centre [list [lindex $pin_point 0] [dict get $channels centre_y]]
set root_net [clock_path $clock_net [list $pin_point $pin_point] $trunk_master clk_root $step]
set centre_net [clock_path $root_net [list $pin_point $centre] $trunk_master clk_rise $step]

# Feed the slice pins through a balanced tree along the centre channel
# The centre buffer drives one buffer midway between each pair of columns, and each of those
# drives one buffer per column, which clocks the slice pins above and below it. Every slice pin
# then sees the same depth and about the same wire.
set columns {}
foreach column {0 1 2 3} {
  dict set columns $column [lindex [iterm_point [lindex [dict get $slice_pins $column] 0]] 0]
}
foreach pair {{0 1} {2 3}} {
  set half_x [expr {([dict get $columns [lindex $pair 0]] + [dict get $columns [lindex $pair 1]]) / 2}]
  set half [list $half_x [lindex $centre 1]]
  set half_net [clock_path $centre_net [list $centre $half] $trunk_master clk_slice_half[lindex $pair 0] $step]
  foreach column $pair {
    set tap [list [dict get $columns $column] [lindex $centre 1]]
    set leaf_net [clock_path $half_net [list $half $tap] $trunk_master clk_slice_c$column $step]
    foreach iterm [dict get $slice_pins $column] {
      $iterm connect $leaf_net
    }
  }
}

# Feed the strip along the centre channel and the strip gap
# The branch ends in a buffer at the east edge of the strip, level with the centre channel,
# whose net the tree builder takes as the root of the strip's tree.
set strip_feed [list [expr {[dict get $channels strip_right] - round(2.0 * $dbu)}] [lindex $centre 1]]
set west_net [clock_path $centre_net [list $centre [list [dict get $channels gap_x] [lindex $centre 1]]] \
  $trunk_master clk_strip_west $step]
set feed_net [clock_path $west_net [list [list [dict get $channels gap_x] [lindex $centre 1]] $strip_feed] \
  $trunk_master clk_strip_feed $step]
foreach iterm $strip_sinks {
  $iterm connect $feed_net
}
global_connect

# Build the strip's tree from the feed buffer
# A clock of its own on the feed buffer's output keeps the trunk out of the tree builder's
# reach. It is deleted once the tree is built, and the constraints then time the whole tree
# from the port.
foreach iterm [$feed_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set feed_driver $iterm
  }
}
set feed_pin [get_pins "[[$feed_driver getInst] getName]/Y"]
create_clock -name clk_strip -period 888.889 $feed_pin

# Let every clock gate drive its registers without a tree of its own
# Each gate clocks at most 20 nearby registers. A tree under it put two buffer levels between
# gate and registers, which clocked the gate about 100 ps before the registers and took that
# time from its enable and test enable. Only the feed net is given to the tree builder, so the
# gated nets stay as placed, and the gates are sized up to drive them.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
if {$gate_master eq "NULL"} {
  fail "clock gate cell $::env(CTS_GATE_CELL) not found"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized to $::env(CTS_GATE_CELL)"
estimate_parasitics -placement
set_wire_rc -clock -resistance [expr {$::env(CLOCK_WIRE_OHM_PER_UM) / 1000.0}] -capacitance $::env(CLOCK_WIRE_FF_PER_UM)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -clk_nets [$feed_net getName] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
delete_clock [get_clocks clk_strip]
detailed_placement

# Read the constraints, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Split the slow leaves and refeed the late ones
source $::env(FLOW_DIR)/top/clock_leaves.tcl

# Measure the slice pins and the strip's registers (ps, slow corner)
proc slice_pin_arrivals {} {
  global slice_pins
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {column iterms} $slice_pins {
    foreach iterm $iterms {
      set pin [get_pins "[[$iterm getInst] getName]/clk"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend arrivals [expr {1e12 * [dict get [lindex [dict values $times] 0] SS]}]
    }
  }
  return $arrivals
}
proc register_mean {} {
  lassign [::clock_arrival::measure clk] clock pins means
  return [expr {1e12 * [dict get $means SS]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Balance the strip's registers against the slice registers
# The strip's registers must see the slice pin arrival plus the slice's own insertion. Delay
# buffers go ahead of whichever side is early: ahead of the strip's feed buffer, or ahead of
# each column's buffer, where they drive a short wire. One buffer at the centre, driving both
# halves of the slice tree, added 85 ps, which was too coarse.
# One buffer goes in first to measure what a buffer adds there, including the load that it takes
# off the shared net, and each later round is sized from the last.
proc insert_delay {inputs count location prefix first} {
  global block delay_master
  set net [[lindex $inputs 0] getNet]
  foreach iterm $inputs {
    $iterm disconnect
  }
  lassign $location x y
  for {set index $first} {$index < $first + $count} {incr index} {
    set delay [odb::dbInst_create $block $delay_master ${prefix}_$index]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $delay setLocation [expr {$x - ($index + 1) * [$delay_master getWidth]}] $y
    $delay setPlacementStatus PLACED
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
}
set slice_insertion $::env(SLICE_INSERTION_PS)

# Keep the slice pins early enough that the slice's latest register stays under the insertion cap
set pin_limit [expr {$::env(INSERTION_CAP_PS) - $::env(SLICE_INSERTION_MAX_PS) - $::env(INSERTION_MARGIN_PS)}]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]
set column_inputs {}
foreach column {0 1 2 3} {
  dict set column_inputs $column [[$block findInst clk_slice_c${column}_0] findITerm A]
}
set feed_input [[$feed_driver getInst] findITerm A]
set early [expr {[register_mean] < [mean [slice_pin_arrivals]] + $slice_insertion ? "strip" : "slices"}]
set stages 0
set per_stage $::env(CTS_DELAY_CELL_PS)
for {set round 0} {$round < 5} {incr round} {
  set slices [expr {[mean [slice_pin_arrivals]] + $slice_insertion}]
  set strip [register_mean]
  set gap [expr {$early eq "strip" ? $slices - $strip : $strip - $slices}]
  set wanted [expr {$round == 0 ? ($gap > $per_stage / 2) : round($gap / $per_stage)}]
  if {$early eq "slices"} {
    set room [expr {$pin_limit - [tcl::mathfunc::max {*}[slice_pin_arrivals]]}]
    set wanted [expr {min($wanted, int(floor($room / $per_stage)))}]
  }
  puts [format "cts: round %d, strip registers %.1f ps, slice registers %.1f ps, %d delay buffers for the %s" \
    $round $strip $slices $wanted $early]
  if {$wanted <= 0} break
  if {$early eq "strip"} {
    insert_delay [list $feed_input] $wanted $strip_feed clk_strip_delay $stages
  } else {
    dict for {column iterm} $column_inputs {
      insert_delay [list $iterm] $wanted [list [dict get $columns $column] [lindex $centre 1]] \
        clk_slice_delay_c$column $stages
    }
  }
  incr stages $wanted
  global_connect
  estimate_parasitics -placement
  set moved [expr {$early eq "strip" ? [register_mean] - $strip : [mean [slice_pin_arrivals]] + $slice_insertion - $slices}]
  set per_stage [expr {max(5.0, $moved / $wanted)}]
}
detailed_placement
estimate_parasitics -placement

# Space the trunk from its neighbours
# Routed without a rule in run 15, the two halves of the slice trunk, equal M4 wires of 133 um,
# came to 22 and 11 fF, because one of them ran beside the strip's feed for its whole length.
# Columns 2 and 3 were then clocked 57 ps before columns 0 and 1. Three times the spacing on the
# clock layers keeps the neighbours off every trunk net.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *3} -width {M1:M9 *1}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_(root|rise|slice|strip_west|strip_delay)_} [$inst getName]]} continue
  [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
  incr trunk_nets
}
puts "cts: $trunk_nets trunk nets on the clock_trunk rule"

# Report the insertion and skew
# Slice registers are counted at their pin arrival plus the slice's own insertion.
set pins [slice_pin_arrivals]
set top [register_mean]
puts [format "cts: %d delay buffers for the %s, slice pins %.1f to %.1f ps, slice registers near %.1f ps, strip registers %.1f ps mean" \
  $stages $early [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [expr {[mean $pins] + $slice_insertion}] $top]
read_constraints
report_clock_latencies 4_cts_before_repair

# Repair setup at the slow corner and hold at both
# Timing repair keeps every buffer, which leaves the slew repair of placement standing.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_cell_mix 4_cts
report_clock_latencies 4_cts
save_stage 4_cts
