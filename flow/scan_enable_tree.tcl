# Scan enable fanout tree

set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
set root [$port getNet]

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_enable_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "scan enable buffer $name not found"
  }
  return $master
}

# Take out buffers that earlier repair or buffer_ports put on the net.
# buffer_ports picks the delay cell HB3xp67, which counts as a buffer here.
proc collect_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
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

# Split loads into groups of at most the fanout, halving across x and y in turn.
# With SCAN_ENABLE_SPLIT set to longest, each group is halved across its longer side instead,
# which keeps the groups compact in a long and narrow region.
proc split_groups {items fanout axis} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  if {[info exists ::env(SCAN_ENABLE_SPLIT)] && $::env(SCAN_ENABLE_SPLIT) eq "longest"} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$height > $width}]
  }
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $next] \
    [split_groups [lrange $sorted $half end] $fanout $next]]
}

# Drive each group from one buffer at its centre, fed from the given net
proc drive_groups {groups master prefix source} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    if {![llength $group]} continue
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name "${prefix}_$index"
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
    $input connect $source
    lappend inputs [list $x $y $input]
    incr index
  }
  return $inputs
}

# Put one strong buffer right at the pin, so that the port drives a single short
# load. With the branches hung on the port itself, the slow edge at the pin cost
# about 40 ps on every scan enable path.
set core [$block getCoreArea]
set pin_box [$port getBBox]
set root_master [scan_enable_master $::env(SCAN_ENABLE_ROOT_BUFFER)]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$root_master getWidth] / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {max([$core xMin], min($x, [$core xMax] - [$root_master getWidth]))}]
set y [expr {max([$core yMin], min($y, [$core yMax] - [$root_master getHeight]))}]
set root_buffer [odb::dbInst_create $block $root_master scan_enable_root]
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block scan_enable_root]
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm Y] connect $trunk

# Clock gates see their clock well before the flops do, so their test enables
# get a short branch of their own from the root. A gate fanout of 0 leaves them in the
# flop tree, for gates that are clocked only a buffer ahead of their registers.
set gate_loads {}
set flop_loads {}
foreach iterm $loads {
  if {$::env(SCAN_ENABLE_GATE_FANOUT) > 0 && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_loads [concat [iterm_centre $iterm] [list $iterm]]
  } else {
    lappend flop_loads [concat [iterm_centre $iterm] [list $iterm]]
  }
}
if {[llength $gate_loads]} {
  set gate_master [scan_enable_master $::env(SCAN_ENABLE_GATE_BUFFER)]
  set gate_buffers [drive_groups [split_groups $gate_loads $::env(SCAN_ENABLE_GATE_FANOUT) 0] \
    $gate_master scan_enable_gate $trunk]
  puts "scan enable tree: [llength $gate_loads] clock gates on [llength $gate_buffers] buffers"
}

# Build the flop tree from the loads upward, one buffer per group and level.
# The resizer strings the thousands of scan enable loads into long buffer
# chains, which leave the functional path through scan_en hundreds of ps short.
set current $flop_loads
set level 0
foreach fanout $::env(SCAN_ENABLE_FANOUT) master_name $::env(SCAN_ENABLE_BUFFERS) {
  if {$fanout eq "" || $master_name eq ""} {
    fail "SCAN_ENABLE_FANOUT and SCAN_ENABLE_BUFFERS differ in length"
  }
  # Feed each new buffer from the root, until the level above takes it over
  set current [drive_groups [split_groups $current $fanout 0] [scan_enable_master $master_name] \
    scan_enable_$level $trunk]
  puts "scan enable tree: level $level has [llength $current] $master_name"
  incr level
}

global_connect
puts "scan enable tree: [llength $loads] loads, $level levels, [llength $old_buffers] earlier buffers removed"
