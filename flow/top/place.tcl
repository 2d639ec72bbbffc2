# gsu placement

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_3_scan.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Clone the clock gates by location
source $::env(FLOW_DIR)/top/clock_gates.tcl

# Move the slices' reset register to the strip's east edge, level with the centre channel
# The placer leaves it near the strip's south end, and its wire to column 3 then missed setup by
# 110 ps in flat timing. The register and the inverter behind it go beside the channel, and a
# repeated trunk runs east along the channel with a tap at each column.
source $::env(FLOW_DIR)/top/channels.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set channels [measure_channels]
set slice_resets {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm rst_n]
  if {[lsearch -exact $leaf_nets [$iterm getNet]] < 0} {
    lappend leaf_nets [$iterm getNet]
  }
  $iterm disconnect
  regexp {_c([0-3])$} [$inst getName] -> column
  dict lappend slice_resets $column $iterm
}

# Walk back to the register, past any buffers that timing-driven placement put on the net.
# A buffer whose net now drives nothing is taken out.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set roots {}
set removed {}
foreach net $leaf_nets {
  if {[lsearch -exact $removed $net] >= 0} continue
  set driver [net_driver $net]
  while {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set output $net
    set net [[$driver findITerm A] getNet]
    if {![net_loads $output]} {
      lappend removed $output
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
    set driver [net_driver $net]
  }
  if {[lsearch -exact $roots $net] < 0} {
    lappend roots $net
  }
}
if {[llength $roots] != 1} {
  fail "the slices' reset pins come from [llength $roots] nets"
}
set reset_net [lindex $roots 0]
set reset_cells [list [net_driver $reset_net]]
if {[[lindex $reset_cells 0] findITerm CLK] eq "NULL"} {
  lappend reset_cells [net_driver [[[lindex $reset_cells 0] findITerm A] getNet]]
}
if {[[lindex $reset_cells end] findITerm CLK] eq "NULL"} {
  fail "no register found behind the slices' reset net [$reset_net getName]"
}
set reset_x [expr {[dict get $channels strip_right] - round(2.0 * $dbu)}]
set reset_y [expr {[dict get $channels centre_y] + round(2.0 * $dbu)}]
foreach inst $reset_cells {
  set reset_x [expr {$reset_x - [[$inst getMaster] getWidth]}]
  $inst setLocation $reset_x $reset_y
  $inst setPlacementStatus PLACED
}
set enable_buffer $::env(SCAN_ENABLE_SLICE_BUFFER)
set step $::env(CHANNEL_BUFFER_STEP)
set net $reset_net
set point [list [dict get $channels strip_right] [dict get $channels centre_y]]
set reset_repeaters 0
foreach column {0 1 2 3} {
  set pins [dict get $slice_resets $column]
  set tap [list [lindex [iterm_point [lindex $pins 0]] 0] [dict get $channels centre_y]]
  lassign [buffer_path $net [list $point $tap] $enable_buffer slice_reset_c$column $step 1] net count
  incr reset_repeaters $count
  foreach iterm $pins {
    $iterm connect $net
  }
  set point $tap
}
puts "slice reset: register and [expr {[llength $reset_cells] - 1}] cells moved beside the centre channel, $reset_repeaters repeaters to column 3"

# Stitch the chains by location
source $::env(FLOW_DIR)/top/scan_stitch.tcl

# Take the slices' scan enables off the tree
# The tree would group each slice pin with nearby flops and leave hundreds of um of wire on
# one leaf buffer. The slices get a trunk of their own along the channels instead.
set block [ord::get_db_block]
set slice_enables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm scan_en]
  $iterm disconnect
  regexp {_c([0-3])$} [$inst getName] -> column
  dict lappend slice_enables $column $iterm
}

# Buffer the ports, then build the scan enable tree, whose root buffer takes the place of the
# one that buffer_ports puts on scan_en
estimate_parasitics -placement
set first_vt [vt_tag [lindex $::env(VT_LIST) 0]]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$first_vt
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# Rise from the pin to the centre channel
# The pin stands in the south channel between columns 1 and 2. A buffer at the pin drives a
# repeated wire up that channel, which feeds the strip and the slices.
set enable_port [$block findBTerm scan_en]
set pin_point [iterm_point [lindex [$enable_port getBPins] 0]]
set centre [list [lindex $pin_point 0] [dict get $channels centre_y]]
set enable_buffer $::env(SCAN_ENABLE_SLICE_BUFFER)
set step $::env(CHANNEL_BUFFER_STEP)
lassign [buffer_path [$enable_port getNet] [list $pin_point $pin_point] $enable_buffer scan_enable_pin $step 1] pin_net
lassign [buffer_path $pin_net [list $pin_point $centre] $enable_buffer scan_enable_rise $step 1] centre_net

# Feed the strip's tree along the centre channel
# The tree's root buffer moves from the pin to the east edge of the strip, level with the
# centre channel, behind repeaters that run west along it.
set gap [list [dict get $channels gap_x] [lindex $centre 1]]
set strip_root [list [expr {[dict get $channels strip_right] - round(2.0 * $dbu)}] [lindex $centre 1]]
set root [$block findInst scan_enable_root]
[$root findITerm A] disconnect
lassign [buffer_path $centre_net [list $centre $gap $strip_root] $enable_buffer scan_enable_strip $step 0] \
  net strip_repeaters
[$root findITerm A] connect $net
$root setLocation [expr {[lindex $strip_root 0] - [[$root getMaster] getWidth] / 2}] [lindex $strip_root 1]

# Build the slices' scan enable trunk
# It runs west and east along the centre channel, with a tap buffer at each column that drives
# the pins of both rows.
set repeaters 0
foreach side {{1 0} {2 3}} {
  set net $centre_net
  set point $centre
  foreach column $side {
    set pins [dict get $slice_enables $column]
    set tap [list [lindex [iterm_point [lindex $pins 0]] 0] [lindex $centre 1]]
    lassign [buffer_path $net [list $point $tap] $enable_buffer scan_enable_slices_c$column $step 1] net count
    incr repeaters $count
    foreach iterm $pins {
      $iterm connect $net
    }
    set point $tap
  }
}
# Keep repair off the repeaters
# Timing repair once swapped three of them for one buffer on a 200 um wire. In run 15 it took
# two repeaters off the scan wire from column 3's slice back to its tail flop in the strip,
# which left 270 um to one buffer (833 ps of slew, -37 ps of setup).
foreach inst [$block getInsts] {
  if {[regexp {^(scan_enable_(pin|rise|strip|slices)|slice_reset|scan_(segment|tail)_[0-9]+)_} [$inst getName]] ||
      [regexp {^scan_(segment|tail)_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Route the long scan enable, scan stitch and reset wires on the clock layers
# As signal nets they went to M2 and M3 (about 57 ohm/um), where each 80 um step of the trunk
# took 50 to 70 ps. The global router keeps nets of the clock type on the clock layers.
set long_nets 0
foreach net [$block getNets] {
  if {[regexp {^(scan_enable_(pin|rise|strip|slices|root)|scan_enable_[1-9]|slice_reset)_} [$net getName]] ||
      [regexp {^scan_(segment|tail)_[0-9]+(_repeater_[0-9]+)?$} [$net getName]] ||
      [$net getName] eq "scan_enable_root"} {
    $net setSigType CLOCK
    incr long_nets
  }
}
puts "scan enable, scan stitch and reset: $long_nets nets on the clock layers"
puts "scan enable strip: root fed through $strip_repeaters repeaters from the centre channel"
puts "scan enable slices: [dict size $slice_enables] columns on $repeaters buffers"
global_connect
save_stage 3_1_gpl

# Repair slew, load and fanout
# Each tied slice input gets a tie cell of its own beside its pin, in the channel it faces.
# The tie cells go in first: placed after the scan enable tree's repair, they read as
# unconstrained endpoints.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$first_vt/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$first_vt/L
source $::env(FLOW_DIR)/top/fanout_tree.tcl
estimate_parasitics -placement
repair_design_all_nets

# Repair setup with ideal clocks
# Timing repair keeps every buffer, so that the slew repair stands.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(MAX_UTILIZATION)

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
