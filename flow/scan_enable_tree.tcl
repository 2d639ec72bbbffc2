# Scan enable fanout tree

set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_buffer [$db findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set trunk_buffer [$db findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]
set root [[$block findBTerm scan_en] getNet]

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take out buffers that earlier repair put on the net
proc collect_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[collect_loads $output buffers]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set old_buffers {}
set loads [collect_loads $root old_buffers]
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $root} {
    foreach iterm [$output getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $output
  }
}
foreach iterm $loads {
  $iterm connect $root
}

# Split loads into groups of at most the fanout, halving across x and y in turn
proc split_groups {items fanout axis} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $next] \
    [split_groups [lrange $sorted $half end] $fanout $next]]
}

# Clock gates see their clock well before the flops do, so their test enables
# get a short branch of their own from the root
set gate_loads {}
set flop_loads {}
foreach iterm $loads {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_loads [concat [iterm_centre $iterm] [list $iterm]]
  } else {
    lappend flop_loads $iterm
  }
}
set index 0
foreach group [split_groups $gate_loads $fanout 0] {
  if {![llength $group]} continue
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set name "scan_enable_gate_$index"
  set buffer [odb::dbInst_create $block $trunk_buffer $name]
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root
  foreach item $group {
    [lindex $item 2] disconnect
    [lindex $item 2] connect $net
  }
  incr index
}
puts "scan enable tree: [llength $gate_loads] clock gates on $index buffers"

# Build the tree from the loads upward, one buffer per group. The resizer
# strings the thousands of scan enable loads into long buffer chains, which
# leave the functional path through scan_en hundreds of ps short.
set level 0
set current {}
foreach iterm $flop_loads {
  lappend current [concat [iterm_centre $iterm] [list $iterm]]
}
while {[llength $current] > $fanout} {
  set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
  set next {}
  set index 0
  foreach group [split_groups $current $fanout 0] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $root
    lappend next [list $x $y $input]
    incr index
  }
  puts "scan enable tree: level $level has $index buffers"
  set current $next
  incr level
}
global_connect
puts "scan enable tree: [llength $loads] loads, $level levels, [llength $old_buffers] earlier buffers removed"
