# gsu clock gate clones

# Split a list of {x y item} into groups of at most the fanout, halving across the longer side
proc gate_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$height > $width}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [gate_groups [lrange $sorted $half end] $fanout]]
}

# Clone each clock gate, one copy per group of nearby registers
# A gate that clocks hundreds of registers sits at the top of a deep subtree, so it is clocked
# some 240 ps before its registers, and its enable and test enable lose that time. A copy beside
# each small group is clocked only a buffer ahead of its registers.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  fail "clock gate cell $::env(CLOCK_GATE_CELL) not found"
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gate_name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  $gate swapMaster $gate_master
  set index 0
  foreach group [gate_groups $sinks $::env(CLOCK_GATE_FANOUT)] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]

    # Keep the first group on the gate itself
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "${gate_name}_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "clock gates: [llength $gates] gates, $clones copies added, at most $::env(CLOCK_GATE_FANOUT) registers each"
