# gsu clock leaves

# Group the strip's register clock pins by the cell that drives them
# Each driver gets the worst slew at its registers and their latest and earliest arrival
# from the mean, all in ps over every corner loaded.
proc leaf_drivers {} {
  lassign [::clock_arrival::measure clk] clock pins means
  set drivers {}
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
    set late -1e9
    set early 1e9
    dict for {corner time} $corners {
      set offset [expr {1e12 * ($time - [dict get $means $corner])}]
      set late [expr {max($late, $offset)}]
      set early [expr {min($early, $offset)}]
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[dict exists $drivers $driver]} {
      lassign [dict get $drivers $driver] worst latest earliest
      dict set drivers $driver [list [expr {max($worst, $slew)}] [expr {max($latest, $late)}] [expr {min($earliest, $early)}]]
    } else {
      dict set drivers $driver [list $slew $late $early]
    }
  }
  return $drivers
}

proc free_name {kind name} {
  set block [ord::get_db_block]
  set index 1
  while {[$block find$kind "${name}_part$index"] ne "NULL"} {
    incr index
  }
  return "${name}_part$index"
}

# Split a driver's loads in two across the longer side and give the second half a copy
# The driver and its copy each go to the centre of their half.
proc split_leaf {driver} {
  set block [ord::get_db_block]
  set master [$driver getMaster]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$height > $width}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set kept [lrange $sorted 0 [expr {$half - 1}]]
  set moved [lrange $sorted $half end]

  # Copy the driver onto the same inputs
  set copy [odb::dbInst_create $block $master [free_name Inst [$driver getName]]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [free_name Net [$net getName]]]
  $copy_net setSigType [$net getSigType]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach load $moved {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $copy_net
  }

  # Place the driver and its copy
  foreach inst [list $driver $copy] group [list $kept $moved] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  return 1
}

# Split every gate or leaf buffer whose registers see too slow a slew
# On run 11, gate copies that drove up to 20 registers spread over 80 um left 816 clock pins
# over the 60 ps slew limit at TT once routed.
set slew_limit $::env(CLOCK_LEAF_SLEW_PS)
set late_limit $::env(CLOCK_LEAF_LATE_PS)
set rounds $::env(CLOCK_LEAF_ROUNDS)
set copies 0
for {set round 0} {$round <= $rounds} {incr round} {
  set slow 0
  set late 0
  set split 0
  set worst_slew 0.0
  set latest -1e9
  dict for {driver figures} [leaf_drivers] {
    lassign $figures slew arrival
    set worst_slew [expr {max($worst_slew, $slew)}]
    set latest [expr {max($latest, $arrival)}]
    if {$arrival > $late_limit} {
      incr late
    }
    if {$slew <= $slew_limit} continue
    incr slow
    if {$round < $rounds} {
      incr split [split_leaf $driver]
    }
  }
  puts [format "clock leaves: round %d, worst slew %.1f ps, latest %.1f ps behind the mean, %d slow and %d late drivers, %d split" \
    $round $worst_slew $latest $slow $late $split]
  if {!$split} break
  incr copies $split
  global_connect
  estimate_parasitics -placement
}
puts "clock leaves: $copies copies added"

# Feed each late leaf buffer from the nearest leaf that clocks gates
# A sparse leaf drives long wires, and on run 11 its far registers, a scan tail flop among them,
# were clocked up to 62 ps behind the mean. The leaves that clock gates run one gate delay ahead of
# the registers and stand all over the strip. Each late buffer is moved to the nearest of them
# at once, and each one that lands no nearer the mean goes back. Moving a leaf up its own tree
# instead loaded the long nets above it and made its neighbours late.
set gate_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $gate_leaves $net]} {
      dict set gate_leaves $net [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}
set moves {}
dict for {driver figures} [leaf_drivers] {
  lassign $figures slew late early
  if {$late <= $late_limit || [string match ICG* [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lassign [$driver getLocation] x y
  set nearest ""
  dict for {net leaf} $gate_leaves {
    lassign $leaf leaf_driver leaf_x leaf_y
    if {$leaf_driver eq $driver} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  if {$nearest eq "" || $nearest eq [$input getNet]} continue
  lappend moves [list $driver $input [$input getNet] [expr {max($late, -$early)}]]
  $input disconnect
  $input connect $nearest
}
set kept 0
if {[llength $moves]} {
  estimate_parasitics -placement
  set drivers [leaf_drivers]
}
foreach move $moves {
  lassign $move driver input net before
  lassign [dict get $drivers $driver] slew late early
  set after [expr {max($late, -$early)}]
  puts [format "clock leaves: %s %.1f ps from the mean, %.1f ps from a gate leaf" [$driver getName] $before $after]
  if {$after < $before} {
    incr kept
  } else {
    $input disconnect
    $input connect $net
  }
}
if {$kept < [llength $moves]} {
  estimate_parasitics -placement
}
puts "clock leaves: [llength $moves] late leaf buffers, $kept fed from a gate leaf"
