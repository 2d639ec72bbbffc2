# gsu scan stitching

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chains 16
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

# Collect the top's scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] < $chains} {
  fail "only [llength $flops] scan flops for $chains chains"
}

# Walk the strip in bands from south to north, turning at each band
# Chains 0 to 7 end in the south row of slices and chains 8 to 15 in the north row, so the
# walk is cut in that order.
set bands {}
foreach flop $flops {
  dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
}
set walk {}
set eastward 1
foreach key [lsort -integer [dict keys $bands]] {
  set row [lsort -integer -index 0 [dict get $bands $key]]
  if {!$eastward} {
    set row [lreverse $row]
  }
  lappend walk {*}$row
  set eastward [expr {!$eastward}]
}

# Remove the buffers that placement put between a port and a slice pin left without a load
proc remove_dead_buffers {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      fail "[$net getName] is driven by something other than a buffer"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Link each top segment between scan_in[k] and its slice chain
# In the netlist scan_in[k] drives scan_in[k mod 2] of slice k/2, so the segment is put
# between the port and that slice pin.
set count [llength $walk]
set handle [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [expr {$chain / 2}]
  set slice_name "u_slice_r[expr {$slice / 4}]_c[expr {$slice % 4}]"
  set slice_pin [[$block findInst $slice_name] findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pin_net [$slice_pin getNet]
  if {$net eq "NULL" || $pin_net eq "NULL"} {
    fail "scan_in\[$chain\] or $slice_name/scan_in\[[expr {$chain % 2}]\] has no net"
  }
  $slice_pin disconnect
  remove_dead_buffers $pin_net
  if {[llength [$net getITerms]]} {
    fail "scan_in\[$chain\] drives more than $slice_name/scan_in\[[expr {$chain % 2}]\]"
  }

  set segment [lrange $walk [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  foreach flop $segment {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # Drive the slice pin through a buffer of its own, so that the wire to the slice does not
  # load the last flop's functional output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_segment_buffer_$chain"]
  set segment_net [odb::dbNet_create $block "scan_segment_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $segment_net
  $slice_pin connect $segment_net
  set box [[lindex $segment end 2] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  set line [format "chain %d top_flops %d first %s last %s slice %s" $chain [llength $segment] \
    [[lindex $segment 0 2] getName] [[lindex $segment end 2] getName] $slice_name]
  puts $handle $line
  puts "scan stitch: $line"
}
close $handle
global_connect
