# gsu routed repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/nets.tcl

# Read the SLVT views as well
# The repair swaps cells to SLVT, whose layout differs from LVT and RVT only in the threshold
# implant layers, so the route stays as it is.
set ::env(VT_LIST) [concat $::env(VT_LIST) $::env(ECO_VT)]
set ::clock_tree_built 1
load_stage $build_dir/6_route.odb {SS FF}
foreach vt $::env(ECO_VT) {
  set lef [cell_lef $vt]
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef $lef
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Time with the route's extracted parasitics, one annotation for each corner
foreach scene [sta::scenes] {
  read_spef -corner $scene $build_dir/6_route.spef
}
read_constraints
report_stage 6_eco_before_repair

# Note each cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Start the global router's bookkeeping, which every master swap calls into
global_route -start_incremental

# Trim each column of the slice trunk to the strip's registers
# The tree stage balances the slice pins against the strip's registers on placement estimates,
# which the routed trunk misses by tens of ps. Each column's delay and column buffers take the
# threshold flavours that bring its slice registers (pin arrival plus the slice's own insertion)
# nearest the strip's mean at SS, on the route's parasitics. The latest slice register stays
# under the insertion cap.
proc column_pin_arrivals {column} {
  sta::worst_slack_cmd max
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *_c$column [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/clk"]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [expr {1e12 * [dict get [lindex [dict values $arrivals] 0] SS]}]
  }
  return $times
}
proc flavours {inst} {
  set name [[$inst getMaster] getName]
  set masters {}
  foreach vt {L R SL} {
    lappend masters [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$vt]]
  }
  return $masters
}
lassign [::clock_arrival::measure clk] clock pins means
set strip_mean [expr {1e12 * [dict get $means SS]}]
set pin_limit [expr {$::env(INSERTION_CAP_PS) - $::env(SLICE_INSERTION_MAX_PS) - $::env(INSERTION_MARGIN_PS)}]
foreach column {0 1 2 3} {
  set trim {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_slice_(delay_)?c${column}_\[0-9\]+\$" [$inst getName]]} {
      lappend trim $inst
    }
  }
  set trim [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trim] 0 2]
  set start [column_pin_arrivals $column]
  set choices {{}}
  foreach inst $trim {
    set longer {}
    foreach choice $choices {
      foreach master [flavours $inst] {
        lappend longer [concat $choice [list $master]]
      }
    }
    set choices $longer
  }
  set best [lmap inst $trim {$inst getMaster}]
  set best_error 1e30
  foreach choice $choices {
    foreach inst $trim master $choice {
      $inst swapMaster $master
    }
    set times [column_pin_arrivals $column]
    set error [expr {abs([tcl::mathop::+ {*}$times] / double([llength $times]) + $::env(SLICE_INSERTION_PS) - $strip_mean)}]
    if {[tcl::mathfunc::max {*}$times] <= $pin_limit && $error < $best_error} {
      set best_error $error
      set best $choice
    }
  }
  foreach inst $trim master $best {
    $inst swapMaster $master
  }
  set times [column_pin_arrivals $column]
  puts [format "eco: column %d trunk %s, slice pins %.1f to %.1f ps before, %.1f to %.1f ps after, strip registers %.1f ps" \
    $column [join [lmap inst $trim {[$inst getMaster] getName}] " "] [tcl::mathfunc::min {*}$start] \
    [tcl::mathfunc::max {*}$start] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $strip_mean]
}

# Swap every cell on each failing setup path to SLVT, path by path
# The resizer's own threshold swap drops the wires of every net that it touches, so the swaps
# are made here. The other clock buffers and the clock gates keep their flavour, so that the
# tree's arrivals stay as trimmed.
proc fast_master {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || ![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL fast_name]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $fast_name]
}

# List the cells on the given paths, before any of them changes the timing graph
proc path_instances {ends} {
  set instances {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      dict set instances [$inst getName] $inst
    }
  }
  return [dict values $instances]
}
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(SETUP_MARGIN)]
  set round_swaps 0
  foreach inst [path_instances $ends] {
    set fast [fast_master $inst]
    if {$fast eq "NULL"} continue
    $inst swapMaster $fast
    incr round_swaps
  }
  puts [format "eco: round %d, %d failing endpoints, %d cells swapped, setup WNS now %.1f ps" \
    $round [llength $ends] $round_swaps [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {!$round_swaps} break
}

# Slow the cells of hold paths under the margin that have setup slack to spare
# A hold path's cells that are faster than RVT go to RVT where every pin of the cell keeps at
# least HOLD_SETUP_SPARE_PS of setup slack. Clock buffers and clock gates keep their flavour.
proc slow_master {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name] || ![regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R slow_name]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $slow_name]
}
proc setup_spare {inst} {
  set spare 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $spare} {
      set spare $slack
    }
  }
  return $spare
}
set slowed 0
set hold_ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_MARGIN)]
set candidates {}
foreach inst [path_instances $hold_ends] {
  set slow [slow_master $inst]
  if {$slow ne "NULL" && [setup_spare $inst] >= $::env(HOLD_SETUP_SPARE_PS)} {
    lappend candidates [list $inst $slow]
  }
}
foreach candidate $candidates {
  lassign $candidate inst slow
  $inst swapMaster $slow
  incr slowed
}
puts [format "eco: %d hold endpoints under the margin, %d cells on their paths slowed to RVT, hold WNS now %.1f ps" \
  [llength $hold_ends] $slowed [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Speed the drivers of the nets over the slew limit
# An SLVT driver gives a sharper edge on the same wire, and the swap keeps the route. The scan
# enable tree counts too, since sign-off checks slew in both modes.
proc slew_violators {file} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  report_check_types -max_slew -violators > $file
  set_case_analysis 0 $scan_enable
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      fail "unparsed slew line in $file: $line"
    }
    dict set pins $pin 1
  }
  close $handle
  return [dict keys $pins]
}
set slew_pins [slew_violators $report_dir/6_eco_slew_before.rpt]
set slew_swaps 0
foreach pin_name $slew_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set fast [fast_master $inst]
    if {$fast eq "NULL" || [$fast getName] eq [[$inst getMaster] getName]} continue
    $inst swapMaster $fast
    incr slew_swaps
  }
}
set slew_left [slew_violators $report_dir/6_eco_slew_after.rpt]
puts [format "eco: %d pins over the slew limit, %d drivers swapped to SLVT, %d pins over now, hold WNS %.1f ps" \
  [llength $slew_pins] $slew_swaps [llength $slew_left] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Check that every change is a swap to another threshold flavour of the same cell
# Only such a swap keeps the route valid.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    fail "the repair added $name, which has no route"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new ""]} {
    fail "$name changed from $old to $new, which is not the same cell"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  fail "the repair removed cells"
}
puts "eco: $swapped cells swapped to another threshold"

# Check the route, which no swap may have touched
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  fail "$unrouted nets have no wire after the repair"
}
set handle [open $report_dir/6_eco.summary.rpt w]
puts $handle "cells_swapped $swapped"
puts $handle "hold_cells_slowed $slowed"
puts $handle "slew_drivers_swapped $slew_swaps"
puts $handle "slew_pins_left [llength $slew_left]"
close $handle

# Stop on a pin left over the slew limit
# Sign-off would fail it, so the layout is kept under a name of its own and the flow ends here.
if {[llength $slew_left]} {
  save_stage 6_eco_failed
  fail "[llength $slew_left] pins stay over the slew limit after the routed repair ([lrange $slew_left 0 9])"
}
save_stage 6_eco

# Time with the route's parasitics, which the swaps leave as they were
report_stage 6_eco
report_cell_mix 6_eco
report_clock_latencies 6_eco
