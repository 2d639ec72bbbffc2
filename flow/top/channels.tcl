# gsu channel routes

# Measure the channels from the placed slices (database units)
# The strip gap runs north between the strip and column 0, and the centre channel runs east
# between the two rows. Both hold rows for buffers.
proc measure_channels {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set row0_top [$die yMin]
  set row1_bottom [$die yMax]
  set first_left [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set first_left [expr {min($first_left, [$box xMin])}]
    if {[$box yMin] == [$die yMin]} {
      set row0_top [expr {max($row0_top, [$box yMax])}]
    } else {
      set row1_bottom [expr {min($row1_bottom, [$box yMin])}]
    }
  }
  set gap [expr {round($::env(STRIP_GAP) * $dbu)}]
  return [dict create \
    strip_right [expr {$first_left - $gap}] \
    gap_x [expr {$first_left - $gap / 2}] \
    centre_y [expr {($row0_top + $row1_bottom) / 2}] \
    row0_top $row0_top row1_bottom $row1_bottom]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points of the path from the strip up the strip gap and along the centre channel to a
# point in that channel
proc channel_path {channels from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set gap_x [dict get $channels gap_x]
  set centre_y [dict get $channels centre_y]
  return [list [list $x0 $y0] [list $gap_x $y0] [list $gap_x $centre_y] [list $x1 $centre_y] [list $x1 $y1]]
}

# Chain repeaters from the source net along a path, evenly spaced at most a step apart, and
# return the net of the last one with the count. With at_end, the last repeater stands at the
# end of the path, else a step short of it. The repeaters stand on the path itself, so they land
# in the channels, and the router takes the same way.
proc buffer_path {source points master_name prefix step at_end} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "repeater $master_name not found"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set total 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    incr total [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  set parts [expr {max(1, int(ceil(double($total) / ($step * $dbu))))}]
  set count [expr {$at_end ? $parts : $parts - 1}]

  # Walk the path and drop a repeater at each mark, inside the core
  set core [$block getCoreArea]
  set net $source
  set travelled 0
  set index 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$index < $count} {
      set mark [expr {double($total) * ($index + 1) / $parts}]
      if {$mark > $travelled + $length + 0.5} break
      set fraction [expr {$length ? ($mark - $travelled) / $length : 0.0}]
      set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
      set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
      set name "${prefix}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
      set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      incr index
    }
    incr travelled $length
  }
  return [list $net $index]
}
