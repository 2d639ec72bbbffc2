# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# Collect the scan flops with their placed centres, by clock branch
set domains {}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  incr count
}
if {$count < $chains} {
  fail "only $count scan flops for $chains chains"
}

# Walk flops in horizontal bands from north to south, turning at each band
proc serpentine {flops band} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set walk {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend walk {*}$row
    set eastward [expr {!$eastward}]
  }
  return $walk
}

# Keep each clock branch together, so that a chain crosses between branches of
# the tree, and needs hold delay for their skew, only a few dozen times. The
# branches follow each other by their centres.
set centres {}
dict for {clock flops} $domains {
  set x 0
  set y 0
  foreach flop $flops {
    incr x [lindex $flop 0]
    incr y [lindex $flop 1]
  }
  lappend centres [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $clock]
}
set walk {}
foreach centre [serpentine $centres [expr {$band * 8}]] {
  lappend walk {*}[serpentine [dict get $domains [lindex $centre 2]] $band]
}

# Cut the walk into chains of equal length
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  lappend order [lrange $walk $first $last]
}

# Remove cells that drove only the tied-off scan outputs
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Link each chain from scan_in[k] through its flops to scan_out[k]
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  foreach flop [lindex $order $chain] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive scan_out[k] from the last flop through a buffer of its own
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $output connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set last [lindex [lindex $order $chain] end 2]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Report the chains
global_connect
set handle [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set walk [lindex $order $chain]
  set length 0
  for {set i 1} {$i < [llength $walk]} {incr i} {
    set a [lindex $walk [expr {$i - 1}]]
    set b [lindex $walk $i]
    incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set line [format "chain %d flops %d first %s last %s wire_um %.0f" $chain [llength $walk] \
    [[lindex $walk 0 2] getName] [[lindex $walk end 2] getName] [expr {double($length) / $dbu}]]
  puts $handle $line
  puts "scan stitch: $line"
}
close $handle
