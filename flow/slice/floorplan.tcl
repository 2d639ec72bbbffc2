# Slice floorplan

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views {SS}
read_verilog $build_dir/synth.v
link_design $design
apply_dont_use

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the SRAMs by master
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} {
    lappend banks [list [$inst getName] $master]
  }
}
if {[llength $banks] != 4} {
  fail "expected 4 SRAM instances, found [llength $banks]"
}
proc bank_macro {bank master} {
  global banks
  set found {}
  foreach entry $banks {
    lassign $entry name entry_master
    set plain [string map {\\ ""} $name]
    if {$entry_master eq $master && [string match "*bank\\\[$bank\\\]*" $plain]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    fail "no single $master instance for bank $bank: $found"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Measure standard cell area, with each flop at its scan twin's size
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core height from the SRAM stack and its halos
set halo $::env(MACRO_HALO)
set bank0_low [bank_macro 0 fakeram_256x64]
set bank0_high [bank_macro 0 fakeram_256x128]
set bank1_low [bank_macro 1 fakeram_256x64]
set bank1_high [bank_macro 1 fakeram_256x128]
set low_height [expr {double([[$bank0_low getMaster] getHeight]) / $dbu}]
set high_height [expr {double([[$bank0_high getMaster] getHeight]) / $dbu}]
set macro_width [expr {double([[$bank0_low getMaster] getWidth]) / $dbu}]

set low_y [snap_up $halo $row_height]
set high_y [snap_up [expr {$low_y + $low_height + $::env(MACRO_GAP)}] $row_height]
set core_height [snap_up [expr {$high_y + $high_height + $halo}] $row_height]

# Size the core width for the target utilization
set macro_area [expr {4 * $macro_width * ($low_height + $high_height) / 2}]
set growth $::env(CELL_GROWTH)
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_distance $::env(TAP_DISTANCE)
set core_width [expr {($cell_area * $growth + $macro_area) / $target / $core_height}]
set rows [expr {round($core_height / $row_height)}]
set logic_width [expr {$core_width - 2 * ($macro_width + $halo)}]
set tap_estimate [expr {$rows * (ceil($logic_width / $tap_distance) + 2) * $tap_area}]
set core_width [expr {($cell_area * $growth + $tap_estimate + $macro_area) / $target / $core_height}]
set core_width [snap_up $core_width $site_width]

# Place the core inside a margin
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Bank 0 on the west edge, mirrored so that its pins face east
set west_x $margin_x
set east_x [expr {$margin_x + [snap_down [expr {$core_width - $macro_width}] $site_width]}]
set low_y [expr {$margin_y + $low_y}]
set high_y [expr {$margin_y + $high_y}]
place_macro -macro_name [$bank0_low getName] -location [list $west_x $low_y] -orientation MY
place_macro -macro_name [$bank0_high getName] -location [list $west_x $high_y] -orientation MY

# Bank 1 on the east edge, unflipped, pins facing west
place_macro -macro_name [$bank1_low getName] -location [list $east_x $low_y] -orientation R0
place_macro -macro_name [$bank1_high getName] -location [list $east_x $high_y] -orientation R0

# Keep cells off the SRAMs' edges
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [list $bank0_low $bank0_high $bank1_low $bank1_high] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Cut rows around the SRAMs and insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Report the floorplan
set tap_count 0
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    incr tap_count
  }
}
set tap_total [expr {$tap_count * $tap_area}]
set core_area [expr {$core_width * $core_height}]
set estimate [expr {100.0 * ($cell_area * $growth + $tap_total + $macro_area) / $core_area}]
set now [expr {100.0 * ($cell_area + $tap_total + $macro_area) / $core_area}]
file mkdir $report_dir
set handle [open $report_dir/floorplan.rpt w]
puts $handle [format "die_um %.3f x %.3f" $die_width $die_height]
puts $handle [format "core_um %.3f x %.3f (%d rows)" $core_width $core_height $rows]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "cell_area_um2 %.1f (scan twins, %d flops)" $cell_area $flop_count]
puts $handle [format "tap_cells %d tap_area_um2 %.1f" $tap_count $tap_total]
puts $handle [format "utilization_pct %.2f now, %.2f with %.2f growth (target %.1f)" $now $estimate $growth $::env(CORE_UTILIZATION)]
foreach inst [list $bank0_low $bank0_high $bank1_low $bank1_high] {
  set box [$inst getBBox]
  puts $handle [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $handle
puts [exec cat $report_dir/floorplan.rpt]

save_stage 2_1_floorplan
