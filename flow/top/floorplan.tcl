# gsu floorplan

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_timing_views {SS}
read_verilog $build_dir/synth.v
link_design $design
apply_dont_use

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Find the slices by name
set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice_r([01])_c([0-3])$} [$inst getName] -> row column]} {
    dict set slices $row $column $inst
  }
}
if {[dict size $slices] != 2 || [llength [dict values [dict get $slices 0]]] != 4 || [llength [dict values [dict get $slices 1]]] != 4} {
  fail "expected u_slice_r{0,1}_c{0..3}, found [dict size $slices] rows"
}
set slice_master [[dict get $slices 0 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
puts "floorplan: slice $slice_width x $slice_height um"

# Measure the top's own cell area, with each flop at its scan twin's size
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: top cells %.1f um2 with %d scan flops" $cell_area $flop_count]

# Derive the die from the slice size and the top's cells
# The strip is at least 40 um wide and grows to hold the top's cells, with their expected growth
# from repair, at the target utilization. The east margin holds the tie cells of column 3's east
# inputs, which face the die edge.
set row_height 0.27
set site_width 0.054
# Round the height down to whole rows, so that the centre channel stays within its 12 um.
set die_height [expr {2 * $slice_height + 12.0}]
set die_height [expr {floor($die_height / $row_height + 1e-6) * $row_height}]
set strip_area [expr {$cell_area * $::env(CELL_GROWTH) / ($::env(STRIP_UTILIZATION) / 100.0)}]
set strip_width [expr {max(40.0, $strip_area / $die_height)}]
set strip_width [expr {ceil($strip_width / $site_width) * $site_width}]
set strip_gap 10.0
set column_channel 10.0
set east_margin 5.0

# Put column origins on a 0.432 um grid, a common multiple of the site and the M1 to M5
# pitches, so that every column stands on the same tracks and the channels come out equal.
set grid 0.432
set column_pitch [expr {ceil(($slice_width + $column_channel) / $grid) * $grid}]
set first_column [expr {ceil(($strip_width + $strip_gap) / $grid) * $grid}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$first_column + $column * $column_pitch}]
}
set die_width [expr {[lindex $column_x 3] + $slice_width + $east_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, strip [format %.3f $strip_width] um"

# Create the core rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# Row 0 stands R0 and row 1 MX, so both rows turn their clock, reset and scan pins to the centre channel.
# place_macro snaps each slice onto its pin tracks, so row 1 is asked for lower until it stays inside the die.
set row_y [list 0.0 [expr {$die_height - $slice_height - 0.05}]]
set row_orient {R0 MX}
dict for {row columns} $slices {
  dict for {column inst} $columns {
    set x [lindex $column_x $column]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $row_orient $row]
    for {set try 0} {[[$inst getBBox] yMax] > [dbu $die_height]} {incr try} {
      if {$try == 5} {
        fail "[$inst getName] does not fit the die"
      }
      set y [expr {$y - 0.048 - double([[$inst getBBox] yMax] - [dbu $die_height]) / $dbu}]
      $inst setPlacementStatus NONE
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $row_orient $row]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "floorplan: [$inst getName] [$inst getOrient] at [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]"
  }
}

# Measure the placed columns and rows
set column_left {}
set column_right {}
for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $slices 0 $column] getBBox]
  lappend column_left [expr {[$box xMin] / double($dbu)}]
  lappend column_right [expr {[$box xMax] / double($dbu)}]
}
set row0_top [expr {[[[dict get $slices 0 0] getBBox] yMax] / double($dbu)}]
set row1_bottom [expr {[[[dict get $slices 1 0] getBBox] yMin] / double($dbu)}]
puts "floorplan: channels [format %.3f [expr {[lindex $column_left 0] - $strip_width}]] [join [lmap left [lrange $column_left 1 end] right [lrange $column_right 0 end-1] {format %.3f [expr {$left - $right}]}]] um, centre [format %.3f [expr {$row1_bottom - $row0_top}]] um"

# Check the straight channel crossings
# Each east pin of column C must sit at the height of the west pin of the same name in column C + 1.
proc pin_centre_y {inst pin_name} {
  set box [[$inst findITerm $pin_name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set crossings 0
set misaligned 0
foreach mterm [$slice_master getMTerms] {
  set name [$mterm getName]
  if {![regsub {^east_} $name west_ west_name]} continue
  dict for {row columns} $slices {
    for {set column 0} {$column < 3} {incr column} {
      incr crossings
      set east_y [pin_centre_y [dict get $columns $column] $name]
      set west_y [pin_centre_y [dict get $columns [expr {$column + 1}]] $west_name]
      if {$east_y != $west_y} {
        incr misaligned
      }
    }
  }
}
puts "floorplan: $crossings channel crossings, $misaligned off line"
if {$misaligned || !$crossings} {
  fail "slice east pins do not line up with the next column's west pins"
}

# Remove rows under the slices
cut_rows -halo_width_x 1.0 -halo_width_y 0.54

# Remove the rows on the south and north edges
# Their outer rails would lie on the die edge, where the grid cannot put vias on them.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= [dbu $die_height]} {
    odb::dbRow_destroy $row
  }
}

# Keep logic out of the channels
# The blockages are soft: global placement leaves the channels to the clock, reset and scan
# buffers and the tie cells, which repair and legalization put there later.
set channels {}
lappend channels [list $strip_width 0 [lindex $column_left 0] $die_height]
for {set column 0} {$column < 3} {incr column} {
  lappend channels [list [lindex $column_right $column] 0 [lindex $column_left [expr {$column + 1}]] $die_height]
}
lappend channels [list [lindex $column_right 3] 0 $die_width $die_height]
lappend channels [list [lindex $column_left 0] $row0_top $die_width $row1_bottom]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Place the pins
# Ingress on the west edge, egress on the north edge over the strip, clock and scan enable at
# the channel between columns 1 and 2, and reset and scan data on the south edge under the strip.
# Scan enable stands beside the clock because it must reach every slice within the port budget.
# From under the strip, column 3 is about 590 um of channel away.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region top:1-[expr {$strip_width - 1}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_in* scan_out*}] -region bottom:1-[expr {$strip_width - 1}]
set clock_x [expr {([lindex $column_right 1] + [lindex $column_left 2]) / 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Place clock and scan enable last, because place_pins moves a pin that was placed before it
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.25] -pin_size {0.024 0.5} -placed_status
place_pin -pin_name scan_en -layer M5 -location [list [expr {$clock_x + 2.4}] 0.25] -pin_size {0.024 0.5} -placed_status

puts "floorplan: [llength $channels] channels blocked, [llength [$block getInsts]] instances"
save_stage 2_1_floorplan
