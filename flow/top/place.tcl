# gsu placement

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_3_scan.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Stitch the chains by location
source $::env(FLOW_DIR)/top/channels.tcl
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
# Timing repair once swapped three of them for one buffer on a 200 um wire.
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_(pin|rise|strip|slices)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "scan enable strip: root fed through $strip_repeaters repeaters from the centre channel"
puts "scan enable slices: [dict size $slice_enables] columns on $repeaters buffers"
global_connect
save_stage 3_1_gpl

# Repair slew, load and fanout
# Each tied slice input gets a tie cell of its own beside its pin, in the channel it faces.
estimate_parasitics -placement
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
report_cell_mix 3_place
save_stage 3_place
