# Clock leaf split

# Move far sinks of each leaf clock net to a buffer of their own
# The tree builder's clusters can join registers over 100 um apart on one leaf. On leaf nets,
# whose every load is a register or clock gate clock pin, the sinks that lie farther than the
# given distance from the leaf buffer move, in groups of about that size, to a copy of the
# buffer placed among them and fed from the buffer's own input. The copy sits at the same depth
# as the leaf, so the moved sinks keep about the same arrival, with a short wire.
proc split_far_clock_sinks {distance_um prefix} {
  set block [ord::get_db_block]
  set distance [expr {round($distance_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set copies 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver NULL
    set leaf_net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
        set leaf_net 0
      }
    }
    if {!$leaf_net || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue

    # Collect the far sinks
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance} {
        lappend far [list $x $y $iterm]
      }
    }

    # Group them around their first members, south to north
    set groups {}
    foreach sink [lsort -integer -index 1 $far] {
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] x y
        if {abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1]) <= $distance} {
          lset groups $index [concat [lindex $groups $index] [list $sink]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $sink]
      }
    }

    # Drive each group from a copy of the leaf buffer at its centre
    set source [[[$driver getInst] findITerm A] getNet]
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master ${prefix}_$copies]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${prefix}_${copies}_net]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
        incr moved
      }
      incr copies
    }
  }
  global_connect
  puts "clock split: $moved far clock sinks moved to $copies new leaf buffers"
  return $copies
}
