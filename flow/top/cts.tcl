# gsu clock tree

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/3_place.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Set the insertion targets (ps, slow corner)
# Every slice register sees the slice clock pin arrival plus the slice's own insertion, about
# 250 + 300 ps. The top's registers feed and take the slices' lanes across one channel, so they
# are balanced to the slice registers (about 550 ps) and not to the slice clock pins, which would
# clock a router output register some 300 ps ahead of the queue it feeds and cost about 120 ps of
# hold delay on every lane bit at the fast corner. Both stay under the 600 ps cap from clk.
set slice_pin_target $::env(SLICE_PIN_ARRIVAL_PS)
set slice_insertion $::env(SLICE_INSERTION_PS)
set register_target [expr {$slice_pin_target + $slice_insertion}]
set insertion_cap 600.0
if {$register_target + $::env(CLOCK_SKEW_TARGET_PS) / 2 > $insertion_cap} {
  fail "register target $register_target ps leaves no room for skew under $insertion_cap ps"
}
puts "cts: slice pins at $slice_pin_target ps, slice and top registers at $register_target ps"

# Take the slice clock pins off the clock
# The tree builder would put the eight slices on a macro tree of their own. They get a trunk
# along the centre channel instead, built after the register tree.
set slice_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend slice_clocks $iterm
  $iterm disconnect
}

# Build the register tree of the strip
estimate_parasitics -placement
set_wire_rc -clock -resistance [expr {$::env(CLOCK_WIRE_OHM_PER_UM) / 1000.0}] -capacitance $::env(CLOCK_WIRE_FF_PER_UM)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -balance_levels -repair_clock_nets

# Build the slice trunk
# One buffer per slice pair stands in the centre channel between the two rows, fed from the
# clock port up the channel between columns 1 and 2, so the eight pins see one depth of buffers.
set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set trunk_net [odb::dbNet_create $block clk_slice_trunk]
set trunk_driver [odb::dbInst_create $block $trunk_master clk_slice_root]
[$trunk_driver findITerm A] connect $clock_net
[$trunk_driver findITerm Y] connect $trunk_net
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set row0_top 0
set row1_bottom [[$block getDieArea] yMax]
foreach iterm $slice_clocks {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] == 0} {
    set row0_top [expr {max($row0_top, [$box yMax])}]
  } else {
    set row1_bottom [expr {min($row1_bottom, [$box yMin])}]
  }
}
set centre_y [expr {($row0_top + $row1_bottom) / 2}]
$trunk_driver setLocation [$port_box xMin] $centre_y
$trunk_driver setPlacementStatus PLACED
set columns {}
foreach iterm $slice_clocks {
  regexp {_c([0-3])$} [[$iterm getInst] getName] -> column
  dict lappend columns $column $iterm
}
dict for {column iterms} $columns {
  set leaf_net [odb::dbNet_create $block clk_slice_c$column]
  set leaf [odb::dbInst_create $block $trunk_master clk_slice_buffer_c$column]
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net
  set pin_box [[lindex $iterms 0] getBBox]
  $leaf setLocation [$pin_box xMin] $centre_y
  $leaf setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm connect $leaf_net
  }
}
detailed_placement

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Delay the register tree to the slice registers
# The register tree is built as short as the builder can make it. Delay cells between the clock
# port and its root then bring the mean register arrival up to the slice pin arrival plus the
# slice's own insertion.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set register_pins [all_registers -clock_pins]
set slice_pins {}
foreach iterm $slice_clocks {
  lappend slice_pins [get_pins [[$iterm getInst] getName]/clk]
}
set roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_driver} {
    lappend roots $iterm
  }
}
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]
set feed $clock_net
set stages 0
while {[mean_arrival $register_pins] < $register_target - $::env(CLOCK_SKEW_TARGET_PS) / 4} {
  if {$stages == 20} {
    fail "20 delay cells leave the registers short of $register_target ps"
  }
  set delay [odb::dbInst_create $block $delay_master clk_register_delay_$stages]
  set net [odb::dbNet_create $block clk_register_delay_$stages]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $net
  }
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $delay setLocation [$port_box xMin] [$port_box yMax]
  $delay setPlacementStatus PLACED
  set feed $net
  incr stages
  detailed_placement
  estimate_parasitics -placement
}

# Report the insertion and skew
set arrivals [lmap pin $register_pins {get_property $pin arrival_max_rise}]
foreach pin $slice_pins {
  lappend arrivals [expr {[get_property $pin arrival_max_rise] + $slice_insertion}]
}
puts [format "cts: %d delay cells, slice pins %.0f ps, top registers %.0f ps, spread with slice insertion %.0f ps" $stages \
  [mean_arrival $slice_pins] [mean_arrival $register_pins] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# Repair setup and hold on the built tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

report_stage 4_cts
save_stage 4_cts
