# Slice pin placement

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $build_dir/2_2_pdn.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set lane_layer $::env(LANE_PIN_LAYER)
set control_layer $::env(CONTROL_PIN_LAYER)
set pin_length $::env(PIN_LENGTH)

proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return $name
}

# List one lane's signals in the order that both edges share
proc west_lane {lane} {
  set names {}
  for {set bit 0} {$bit < 140} {incr bit} {
    lappend names [port "west_row_data\[[expr {140 * $lane + $bit}]\]"]
  }
  lappend names [port "west_row_valid\[$lane\]"] [port "west_credit\[$lane\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names [port "west_res_data\[[expr {64 * $lane + $bit}]\]"]
  }
  lappend names [port "west_res_valid\[$lane\]"] [port "west_res_last\[$lane\]"] [port "west_res_credit\[$lane\]"]
  return $names
}

proc east_lane {lane} {
  set names {}
  for {set bit 0} {$bit < 140} {incr bit} {
    lappend names [port "east_row_data\[[expr {140 * $lane + $bit}]\]"]
  }
  lappend names [port "east_row_valid\[$lane\]"] [port "east_credit\[$lane\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names [port "east_res_data\[[expr {64 * $lane + $bit}]\]"]
  }
  lappend names [port "east_res_valid\[$lane\]"] [port "east_res_last\[$lane\]"] [port "east_res_credit\[$lane\]"]
  return $names
}

# Collect the supply straps on the lane layer
set layer [$tech findLayer $lane_layer]
set keepout [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      lappend blocked [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
    }
  }
}
if {![llength $blocked]} {
  fail "no supply straps found on $lane_layer"
}

# Find the free tracks along the edges, clear of the corners
set grid [$block findTrackGrid $layer]
set corner [expr {round($::env(PIN_CORNER_KEEPOUT) * $dbu)}]
set free {}
foreach y [$grid getGridY] {
  if {$y < $corner || $y > [$die yMax] - $corner} continue
  set clear 1
  foreach range $blocked {
    if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free $y
  }
}

# Interleave the lanes bit by bit: slot 4k + j holds signal k of lane j. A lane
# passing through a station then moves by one slot only, and east lane j sits at
# exactly the heights of west lane j.
set west {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west [west_lane $lane]
}
set east {}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend east [east_lane $lane]
}
set signals [llength [lindex $west 0]]
set slots [expr {4 * $signals}]
if {[llength $free] < 2 * $slots} {
  fail "only [llength $free] free $lane_layer tracks for $slots slots at two tracks each"
}

# Spread the slots evenly over the free tracks
set step [expr {double([llength $free] - 1) / ($slots - 1)}]
set heights {}
for {set slot 0} {$slot < $slots} {incr slot} {
  lappend heights [lindex $free [expr {round($slot * $step)}]]
}

# Place the lane pins on both edges
set size [list $pin_length [expr {[$layer getWidth] / double($dbu)}]]
for {set lane 0} {$lane < 4} {incr lane} {
  for {set k 0} {$k < $signals} {incr k} {
    set y [expr {[lindex $heights [expr {4 * $k + $lane}]] / double($dbu)}]
    place_pin -pin_name [lindex $west $lane $k] -layer $lane_layer \
      -location [list [expr {$pin_length / 2.0}] $y] -pin_size $size -force_to_die_boundary
    if {$lane < 3} {
      place_pin -pin_name [lindex $east $lane $k] -layer $lane_layer \
        -location [list [expr {$die_width - $pin_length / 2.0}] $y] -pin_size $size -force_to_die_boundary
    }
  }
}

# Place clock, reset and scan pins on the north edge, clock in the middle
set control_layer_object [$tech findLayer $control_layer]
set control_grid [$block findTrackGrid $control_layer_object]
set x_tracks [$control_grid getGridX]
set pitch [expr {round($::env(CONTROL_PIN_PITCH) * $dbu)}]
set middle [expr {[$die xMax] / 2}]
set control_size [list [expr {[$control_layer_object getWidth] / double($dbu)}] $pin_length]
set order {scan_in[0] scan_out[0] rst_n clk scan_en scan_in[1] scan_out[1]}
set index 0
foreach name $order {
  set target [expr {$middle + ($index - 3) * $pitch}]
  set best [lindex $x_tracks 0]
  foreach x $x_tracks {
    if {abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  place_pin -pin_name [port $name] -layer $control_layer \
    -location [list [expr {$best / double($dbu)}] [expr {$die_height - $pin_length / 2.0}]] \
    -pin_size $control_size -force_to_die_boundary
  incr index
}

# Check that every signal port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced ports are not placed"
}

# Report the pin plan
file mkdir $report_dir
set handle [open $report_dir/pins.rpt w]
puts $handle [format "free %s tracks %d, slots %d, mean pitch %.3f um" $lane_layer [llength $free] $slots \
  [expr {($die_height - 2 * $::env(PIN_CORNER_KEEPOUT)) / $slots}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  puts $handle [format "%s %.3f %.3f" [$bterm getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle

save_stage 2_3_pins
