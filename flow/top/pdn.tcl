# gsu power grid

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Measure the slice columns and rows
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set lefts {}
set rights {}
set row0_top [$die yMin]
set row1_bottom [$die yMax]
foreach inst $slices {
  set box [$inst getBBox]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
  if {[$box yMin] == [$die yMin]} {
    set row0_top [expr {max($row0_top, [$box yMax])}]
  } else {
    set row1_bottom [expr {min($row1_bottom, [$box yMin])}]
  }
}
set lefts [lsort -integer -unique $lefts]
set rights [lsort -integer -unique $rights]
set strip_right [expr {[lindex $lefts 0] - round($::env(STRIP_GAP) * $dbu)}]

# List the channels that lanes cross beside each row of slices
set channels {}
foreach left [concat [list $strip_right] [lrange $rights 0 end-1]] right $lefts {
  lappend channels [list $left [$die yMin] $right $row0_top]
  lappend channels [list $left $row1_bottom $right [$die yMax]]
}

# Choose the M8 offset clear of the slices' M6 pins
# Each M6 to M9 via stack at a slice pin leaves an M8 pad, so an M8 strap of the other net
# must not cross the pin in either slice orientation. The offset with the widest clearance wins.
set m8_pitch $::env(PDN_M8_PITCH)
set m8_width 1.6
set pins {}
foreach inst $slices {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || !([[$iterm getMTerm] getSigType] in {POWER GROUND})} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M6"} continue
        set x0 [expr {[$box xMin] + [$geometry xMin]}]
        set x1 [expr {[$box xMin] + [$geometry xMax]}]
        switch [$inst getOrient] {
          R0 { lappend pins [list [$net getName] $x0 $x1 [expr {[$box yMin] + [$geometry yMin]}] [expr {[$box yMin] + [$geometry yMax]}]] }
          MX { lappend pins [list [$net getName] $x0 $x1 [expr {[$box yMax] - [$geometry yMax]}] [expr {[$box yMax] - [$geometry yMin]}]] }
          default { fail "[$inst getName] stands [$inst getOrient], not R0 or MX" }
        }
      }
    }
  }
}
set bands [lsort -unique [lmap pin $pins {lassign $pin net x0 x1 y0 y1; list $net $y0 $y1}]]
set pitch_dbu [expr {round($m8_pitch * $dbu)}]
set width_dbu [expr {round($m8_width * $dbu)}]
set best_offset -1
set best_clearance -1
for {set offset 0} {$offset < $pitch_dbu / 2} {incr offset [expr {round(0.01 * $dbu)}]} {
  set clearance $pitch_dbu
  foreach band $bands {
    lassign $band net low high
    # The offset is the centre of the first VSS strap, and VDD straps lie half a pitch later
    set start [expr {($net eq "VDD" ? $offset + $pitch_dbu / 2 : $offset) - $width_dbu / 2}]
    set phase [expr {($low - $start) % $pitch_dbu}]
    set above [expr {$phase - $width_dbu}]
    set below [expr {$pitch_dbu - $phase - ($high - $low)}]
    set clearance [expr {min($clearance, $above, $below)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
set m8_offset [expr {double($best_offset) / $dbu}]
puts [format "pdn: %d slice M6 pins, M8 offset %.3f um with %.3f um clearance" [llength $bands] $m8_offset [expr {double($best_clearance) / $dbu}]]
if {$best_clearance < round(0.1 * $dbu)} {
  fail "no M8 offset clears the slices' M6 pins"
}

# Choose the M9 pitch and offset clear of the slices' pin ends
# An M9 strap over the end of a slice pin of its net gets a partial via stack or none. The pin
# ends repeat with the slice columns, so only some pitches leave room between them: the least
# pitch in the range whose best offset keeps every strap PDN_M9_END_CLEARANCE from the pin ends
# of its net wins. Both orientations share the ends, since MX mirrors the slices in y only.
set m9_width 1.6
set width_dbu [expr {round($m9_width * $dbu)}]
set step [expr {round(0.01 * $dbu)}]
set ends [lsort -unique [concat {*}[lmap pin $pins {lassign $pin net x0 x1; list [list $net $x0] [list $net $x1]}]]]
set m9_pitch 0
for {set pitch_dbu [expr {round($::env(PDN_M9_MIN_PITCH) * $dbu)}]} {$pitch_dbu <= round($::env(PDN_M9_MAX_PITCH) * $dbu)} {incr pitch_dbu [expr {2 * $step}]} {
  set best_offset -1
  set best_clearance [expr {-$pitch_dbu}]
  for {set offset 0} {$offset < $pitch_dbu} {incr offset $step} {
    set clearance $pitch_dbu
    foreach end $ends {
      lassign $end net x
      # The offset is the centre of the first VSS strap, and VDD straps lie half a pitch later
      set phase [expr {($x - ($net eq "VDD" ? $offset + $pitch_dbu / 2 : $offset)) % $pitch_dbu}]
      set clearance [expr {min($clearance, min($phase, $pitch_dbu - $phase) - $width_dbu / 2)}]
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best_offset $offset
    }
  }
  if {$best_clearance >= round($::env(PDN_M9_END_CLEARANCE) * $dbu)} {
    set m9_pitch [expr {double($pitch_dbu) / $dbu}]
    set m9_offset [expr {double($best_offset) / $dbu}]
    break
  }
}
if {!$m9_pitch} {
  fail "no M9 pitch from $::env(PDN_M9_MIN_PITCH) to $::env(PDN_M9_MAX_PITCH) um clears the slices' [llength $ends] pin ends"
}
puts [format "pdn: %d slice pin ends, M9 pitch %.2f um at offset %.3f um with %.3f um clearance" [llength $ends] $m9_pitch $m9_offset [expr {double($best_clearance) / $dbu}]]

# Keep the M9 straps 1 um apart, as the deck asks of metal this wide
if {$m9_pitch / 2 - $m9_width < 1.0} {
  fail "M9 straps at a $m9_pitch um pitch stand closer than 1 um"
}

# Build the rails, straps and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# Clear M6 from the vertical channels
# Lanes cross the vertical channels on M6, so the grid keeps no M6 strap or via pad there. The
# channel M5 straps still reach the mesh in the centre channel.
proc touches_m6 {box} {
  if {![$box isVia]} {
    return [expr {[[$box getTechLayer] getName] eq "M6"}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}
set cleared 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![touches_m6 $box]} continue
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          incr cleared
          break
        }
      }
    }
  }
}
puts "pdn: $cleared M6 shapes cleared from the vertical channels"

# Join the slices' M6 supply pins to the M9 straps
# A macro grid on the first pass would hold the core grid's M8 straps off the slices, so the
# slices are joined on a second pass over the finished mesh.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
define_pdn_grid -name slice -voltage_domains CORE -macro -cells gsu_slice -orient {R0 MX} -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
pdngen

# Check a via stack at every crossing of a slice pin and an M9 strap of its net
# A crossing counts wherever a strap overlaps a pin, so a strap over a pin end needs its stack too.
# Each stack has one via on each of V6, V7 and V8, centred on the crossing.
set cuts {}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set bottom [[$via getBottomLayer] getName]
        if {!($bottom in {M6 M7 M8})} continue
        set params [$via getViaParams]
        dict set cuts $net,[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}],$bottom [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $net [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -unique $straps]
set crossings 0
set missing {}
set fewest {M6 999 M7 999 M8 999}
foreach pin $pins {
  lassign $pin pin_net pin_x0 pin_x1 low high
  foreach strap $straps {
    lassign $strap net x0 x1
    if {$net ne $pin_net || $x1 <= $pin_x0 || $x0 >= $pin_x1} continue
    incr crossings
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($low + $high) / 2}]]
    foreach layer {M6 M7 M8} {
      set key $net,[join $centre ,],$layer
      if {![dict exists $cuts $key]} {
        lappend missing "$net at [lmap value $centre {expr {double($value) / $dbu}}]"
        break
      }
      dict set fewest $layer [expr {min([dict get $fewest $layer], [dict get $cuts $key])}]
    }
  }
}
puts "pdn: $crossings slice pin crossings under M9, [expr {$crossings / [llength $slices]}] a slice, [llength $missing] without a via stack"
puts "pdn: fewest cuts in a stack [dict get $fewest M6] on V6, [dict get $fewest M7] on V7, [dict get $fewest M8] on V8"
if {[llength $missing] || !$crossings} {
  fail "slice supply pins lack via stacks to the M9 straps: [lrange $missing 0 9]"
}

# Clear the centre channel's straps in front of the slices' M5 pins
# The clock, reset and scan pins of every slice sit on M5 at the edge that faces the centre
# channel. Where a channel M5 strap lands on one of them, the pin cannot be reached without a
# short to the supply (run 6 ended its detailed route on four such shorts). Every strap, via and
# pad within 0.3 um of such a pin goes, from one row of slices to the other.
set clearance [expr {round(0.3 * $dbu)}]
set pin_bands {}
foreach inst $slices {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M5"} continue
        lappend pin_bands [list [expr {[$box xMin] + [$geometry xMin] - $clearance}] [expr {[$box xMin] + [$geometry xMax] + $clearance}]]
      }
    }
  }
}
set pin_bands [lsort -unique $pin_bands]

# Widen each band to the whole of any M5 strap that it touches, so that no via or pad is left
# under a strap that goes
proc in_channel {box} {
  global row0_top row1_bottom clearance
  return [expr {[$box yMin] >= $row0_top && [$box yMax] <= $row1_bottom && [$box xMax] - [$box xMin] <= 2 * $clearance}]
}
proc overlaps {box bands} {
  foreach band $bands {
    lassign $band x0 x1
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      return 1
    }
  }
  return 0
}
set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || ![in_channel $box]} continue
      if {[overlaps $box $pin_bands]} {
        lappend strap_bands [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set cleared 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![in_channel $box]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} continue
      } elseif {!([[$box getTechLayer] getName] in {M3 M4 M5 M6 M7})} {
        continue
      }
      if {[overlaps $box [concat $pin_bands $strap_bands]]} {
        odb::dbSBox_destroy $box
        incr cleared
      }
    }
  }
}
puts "pdn: [llength $pin_bands] slice M5 pins, $cleared strap and via shapes cleared in front of them"

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
