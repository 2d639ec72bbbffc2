# gsu bump sources

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $build_dir/2_2_pdn.odb

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set half_pad [expr {round($::env(BUMP_PAD) * $dbu / 2)}]

# Collect the M9 straps of each net
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Lay out the bump array
# Each net's bumps stand on a square pitch, and the VSS array is offset by half a pitch in x
# and y, so the two nets alternate on the diagonal. A bump counts only with its whole pad on the die.
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach net {VDD VSS} shift [list [expr {$pitch / 2}] $pitch] {
  for {set x $shift} {$x + $half_pad <= [$die xMax]} {incr x $pitch} {
    for {set y $shift} {$y + $half_pad <= [$die yMax]} {incr y $pitch} {
      set points {}
      foreach strap [dict get $straps $net] {
        lassign $strap x0 x1 y0 y1
        if {$x0 < $x - $half_pad || $x1 > $x + $half_pad || $y0 > $y - $half_pad || $y1 < $y + $half_pad} continue
        # Feed each strap under the pad at its middle and near both pad edges
        foreach offset [list [expr {-$half_pad * 3 / 4}] 0 [expr {$half_pad * 3 / 4}]] {
          lappend points [list [expr {($x0 + $x1) / 2}] [expr {$y + $offset}]]
        }
      }
      if {![llength $points]} {
        fail "no $net M9 strap under the bump at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
      }
      dict set sources $net [concat [dict get $sources $net] $points]
      dict incr bumps $net
    }
  }
}

# Write the sources for the sign-off
set handle [open $build_dir/bumps.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set entries {}
  foreach point [dict get $sources $net] {
    lassign $point x y
    lappend entries [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $handle "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  puts "bumps: $net [dict get $bumps $net] bumps, [llength $entries] source points"
}
close $handle
