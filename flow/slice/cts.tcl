# Slice clock tree and repair

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/3_place.odb {SS FF}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock before the tree is built, since the
# tree builder would give them a macro tree of their own, clocked well before
# the flops. They are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -balance_levels -repair_clock_nets

# Legalize the tree
detailed_placement

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Find the nets of the ungated register tree
proc ungated_clock {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set candidates {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]] || ![ungated_clock $net]} continue
  set points {}
  set arrival ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
    }
  }
  if {![string is double -strict $arrival]} continue
  lappend candidates [list $net $points $arrival]
}
if {![llength $candidates]} {
  fail "no net of the ungated clock tree found"
}

# Give each SRAM clock pin a short buffer chain of its own in front of the pin,
# fed from a nearby net of the ungated tree, so that its arrival comes close to
# the registers' mean at the slow corner (times in ps). The chain ends in a
# strong driver, because the pin loads 25 fF and a small buffer there gave
# 60 ps of delay and 86 ps of slew. Delay buffers ahead of it make up the rest.
lassign [::clock_arrival::measure clk] clock pins means
set mean [expr {1e12 * [dict get $means SS]}]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach $::env(SRAM_CLOCK_REACH)
set step $::env(SRAM_CLOCK_BUFFER_PS)
set driver_delay $::env(SRAM_CLOCK_DRIVER_PS)
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DRIVER)]
set offset [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]

proc build_sram_chain {index iterm source x y extra} {
  global buffer_master driver_master
  set block [ord::get_db_block]
  for {set stage 0} {$stage <= $extra} {incr stage} {
    set master [expr {$stage == $extra ? $driver_master : $buffer_master}]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$stage"]
    $buffer setLocation $x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "sram_clock_${index}_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    set source $output
  }
  $iterm connect $source
}

proc remove_sram_chain {index iterm extra} {
  set block [ord::get_db_block]
  $iterm disconnect
  for {set stage 0} {$stage <= $extra} {incr stage} {
    odb::dbInst_destroy [$block findInst "sram_clock_buffer_${index}_$stage"]
    odb::dbNet_destroy [$block findNet "sram_clock_${index}_$stage"]
  }
}

proc sram_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/clk"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get [lindex [dict values $arrivals] 0] SS]}]
}

# Choose the source net and the chain length, looking further out where no net is near
proc choose_sram_source {x y skip} {
  global candidates reach mean step driver_delay dbu
  set best {}
  set limit $reach
  while {$best eq "" && $limit < 4 * $reach} {
    foreach candidate $candidates {
      lassign $candidate net points arrival
      if {$net in $skip} continue
      set length {}
      foreach point $points {
        set distance [expr {double(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / $dbu}]
        if {$length eq "" || $distance < $length} {
          set length $distance
        }
      }
      if {$length > $limit} continue
      set wire [expr {0.5 * $::env(CLOCK_WIRE_OHM_PER_UM) * $::env(CLOCK_WIRE_FF_PER_UM) * 1e-3 * $length * $length}]
      set estimate [expr {$arrival + $wire + $driver_delay}]
      set extra [expr {max(0, round(($mean - $estimate) / $step))}]
      set cost [expr {abs($estimate + $extra * $step - $mean) + 0.1 * $length}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $net $cost $length $extra]
      }
    }
    set limit [expr {2 * $limit}]
  }
  return $best
}

set chains {}
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$x > ([$inst_box xMin] + [$inst_box xMax]) / 2} {
    set x [expr {[$inst_box xMax] + $offset}]
  } else {
    set x [expr {[$inst_box xMin] - $offset - [$driver_master getWidth]}]
  }

  set best [choose_sram_source $x $y {}]
  if {$best eq ""} {
    fail "no ungated clock net within [expr {4 * $reach}] um of [$inst getName]"
  }
  lassign $best net cost length extra
  build_sram_chain $index $iterm $net $x $y $extra
  lappend chains [list $index $iterm $net $x $y $extra [list $net]]
  puts [format "sram clock: %s on %s through %d delay buffers, %.1f um away" [$inst getName] [$net getName] \
    $extra $length]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Trim each chain by the measured error, since the estimate above leaves out
# the wire to the pin and the load that the chain adds to its source net
for {set round 0} {$round < $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
  lassign [::clock_arrival::measure clk] clock pins means
  set mean [expr {1e12 * [dict get $means SS]}]
  set changed 0
  set trimmed {}
  foreach chain $chains {
    lassign $chain index iterm net x y extra tried
    set error [expr {[sram_arrival $iterm] - $mean}]
    set wanted [expr {$extra - round($error / $step)}]
    puts [format "sram clock: round %d %s %+.1f ps from the mean with %d delay buffers" $round \
      [[$iterm getInst] getName] $error $extra]

    # Move a chain that is late with no delay buffer left to take out to the next best net
    if {$wanted < 0} {
      set best [choose_sram_source $x $y $tried]
      if {$best ne ""} {
        remove_sram_chain $index $iterm $extra
        lassign $best net cost length wanted
        lappend tried $net
        build_sram_chain $index $iterm $net $x $y $wanted
        puts [format "sram clock: %s moved to %s through %d delay buffers, %.1f um away" \
          [[$iterm getInst] getName] [$net getName] $wanted $length]
        set extra $wanted
        incr changed
      }
    } elseif {$wanted != $extra} {
      remove_sram_chain $index $iterm $extra
      build_sram_chain $index $iterm $net $x $y $wanted
      set extra $wanted
      incr changed
    }
    lappend trimmed [list $index $iterm $net $x $y $extra $tried]
  }
  set chains $trimmed
  if {!$changed} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
read_constraints
report_clock_latencies 4_cts_before_repair

# Repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
# Check the SRAM inputs' hold with more margin than the rest, because their
# long wires come out faster routed than estimated. The constraints' 10% is
# restored after repair, so that the reports read as sign-off does.
set srams [get_lib_cells */fakeram_256x*]
set_timing_derate -early -cell_check $::env(SRAM_HOLD_DERATE) $srams
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(MAX_UTILIZATION)
set_timing_derate -early -cell_check 1.10 $srams

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_cell_mix 4_cts
report_clock_latencies 4_cts
save_stage 4_cts
