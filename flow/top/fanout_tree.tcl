# gsu fanout trees

# Give each net of many loads one buffer for every group of nearby loads
# Slew repair buffers such a net along its Steiner tree, and in run 24 that strung up to twelve
# buffers in a row on one register's fanout (-404 ps of setup at global route). A buffer at the
# middle of each group of nearby loads keeps every wire short, and repair then only sizes it.
# Clock, scan enable and reset nets are of the clock type and stay as they are.
set block [ord::get_db_block]
set tree_master [[ord::get_db] findMaster $::env(FANOUT_TREE_BUFFER)]
if {$tree_master eq "NULL"} {
  fail "fanout tree buffer $::env(FANOUT_TREE_BUFFER) not found"
}
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::env(FANOUT_TREE_LOADS) || [llength $drivers] != 1} continue
  set driver [[lindex $drivers 0] getInst]
  if {[$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [string match TIE* [[$driver getMaster] getName]]} continue
  lappend tree_nets [list $net $loads]
}

# Split the loads by location and drive each group from its own buffer
set tree_buffers 0
foreach entry $tree_nets {
  lassign $entry net loads
  set items {}
  foreach iterm $loads {
    lassign [iterm_point $iterm] x y
    lappend items [list $x $y $iterm]
  }
  foreach group [gate_groups $items $::env(FANOUT_TREE_GROUP)] {
    set name fanout_tree_$tree_buffers
    set buffer [odb::dbInst_create $block $tree_master $name]
    set group_net [odb::dbNet_create $block ${name}_loads]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    $buffer setLocation [expr {$x - [$tree_master getWidth] / 2}] [expr {$y - [$tree_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr tree_buffers
  }
}
global_connect
puts "fanout trees: [llength $tree_nets] nets of more than $::env(FANOUT_TREE_LOADS) loads, $tree_buffers buffers of at most $::env(FANOUT_TREE_GROUP) loads each"
