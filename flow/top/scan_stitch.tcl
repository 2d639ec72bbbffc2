# gsu scan stitching

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set chains 16
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set tail_length $::env(SCAN_TAIL_FLOPS)
set channels [measure_channels]

# Collect the top's scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] < $chains * ($tail_length + 1)} {
  fail "only [llength $flops] scan flops for $chains chains"
}

# Take each chain's tail from the flops nearest its scan_out pin
# The slice chain then ends on a top flop across a full cycle, and only the tail's last flop
# has to meet the output budget of scan_out.
set taken {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [iterm_point [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]] pin_x pin_y
  set distances {}
  foreach flop $flops {
    set inst [lindex $flop 2]
    if {[dict exists $taken $inst]} continue
    lappend distances [list [expr {abs([lindex $flop 0] - $pin_x) + abs([lindex $flop 1] - $pin_y)}] $flop]
  }
  set tail {}
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$tail_length - 1}]] {
    set flop [lindex $entry 1]
    dict set taken [lindex $flop 2] 1
    lappend tail $flop
  }
  # Run the tail towards the pin
  lappend tails [lsort -integer -decreasing -index 0 [lmap flop $tail {
    list [expr {abs([lindex $flop 0] - $pin_x) + abs([lindex $flop 1] - $pin_y)}] {*}$flop
  }]]
}

# Walk the rest of the strip in bands from south to north, turning at each band
# Heads 0 to 7 lead into the south row of slices and heads 8 to 15 into the north row, so the
# walk is cut in that order.
set bands {}
foreach flop $flops {
  if {[dict exists $taken [lindex $flop 2]]} continue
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

# Remove the buffers between a slice output pin and its port, leaving both unconnected
proc cut_output_path {slice_pin port} {
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        fail "[$net getName] between [$slice_pin getName] and its port has another load"
      }
    }
    if {$driver eq $slice_pin || $driver eq "NULL"} {
      $slice_pin disconnect
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      fail "[$net getName] is driven by something other than a buffer"
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Chain flops from a net and return the net of the last flop's output
proc chain_flops {net segment} {
  set block [ord::get_db_block]
  foreach flop $segment {
    set inst [lindex $flop end]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

# Drive a long scan wire from a buffer of its own beside its source, with repeaters along the
# channels, so that the wire neither loads a flop's functional output nor is left to repair
proc drive_scan_wire {net points prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $prefix]
  lassign [lindex $points 0] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block $prefix]
  [$buffer findITerm Y] connect $net
  lassign [buffer_path $net $points $::env(CHANNEL_BUFFER) ${prefix}_repeater \
    $::env(CHANNEL_BUFFER_STEP) 0] net repeaters
  return [list $net $repeaters]
}

# Stitch chain k: scan_in[k], head k, slice k/2 chain k mod 2, tail k, scan_out[k]
# In the netlist scan_in[k] drives the slice's scan input and the slice's scan output drives
# scan_out[k], so the head goes between the port and the slice's input, and the tail between
# the slice's output and the port.
set count [llength $walk]
set handle [open $report_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slice [expr {$chain / 2}]
  set slice_name "u_slice_r[expr {$slice / 4}]_c[expr {$slice % 4}]"
  set slice_inst [$block findInst $slice_name]
  set slice_in [$slice_inst findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set slice_out [$slice_inst findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  set pin_net [$slice_in getNet]
  if {$net eq "NULL" || $pin_net eq "NULL" || [$out_port getNet] eq "NULL"} {
    fail "scan_in\[$chain\], scan_out\[$chain\] or a scan pin of $slice_name has no net"
  }

  # Head
  $slice_in disconnect
  remove_dead_buffers $pin_net
  if {[llength [$net getITerms]]} {
    fail "scan_in\[$chain\] drives more than $slice_name/scan_in\[[expr {$chain % 2}]\]"
  }
  set head [lrange $walk [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set net [chain_flops $net $head]
  set path [channel_path $channels [lrange [lindex $head end] 0 1] [iterm_point $slice_in]]
  lassign [drive_scan_wire $net $path scan_segment_$chain] net head_repeaters
  $slice_in connect $net

  # Tail
  cut_output_path $slice_out $out_port
  set tail [lindex $tails $chain]
  set net [odb::dbNet_create $block scan_slice_out_$chain]
  $slice_out connect $net
  set path [lreverse [channel_path $channels [lrange [lindex $tail 0] 1 2] [iterm_point $slice_out]]]
  lassign [drive_scan_wire $net $path scan_tail_$chain] net tail_repeaters
  set net [chain_flops $net $tail]
  $out_port connect $net

  set line [format "chain %d head %d first %s last %s slice %s chain %d tail %d last %s repeaters %d %d" \
    $chain [llength $head] [[lindex $head 0 2] getName] [[lindex $head end 2] getName] $slice_name \
    [expr {$chain % 2}] [llength $tail] [[lindex $tail end end] getName] $head_repeaters $tail_repeaters]
  puts $handle $line
  puts "scan stitch: $line"
}
close $handle
global_connect
