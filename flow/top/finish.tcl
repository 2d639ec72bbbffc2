# gsu finishing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/nets.tcl

# Read the views of the flavour that the routed repair swaps in
set ::env(VT_LIST) [concat $::env(VT_LIST) $::env(ECO_VT)]
set ::clock_tree_built 1
load_stage $build_dir/6_eco.odb {SS FF}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill every free site of every row
# The filler must match the implant of its neighbours, so the repair's flavour has its own.
filler_placement -prefix FILLER_ $::env(FINISH_FILL_CELLS)
check_placement -verbose

# Check that no site is left empty
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "fill: rows %.3f um2, cells with decap and fill %.3f um2" $row_area $placed_area]
if {abs($row_area - $placed_area) > 1e-3} {
  fail [format "%.3f um2 of the rows is left unfilled" [expr {$row_area - $placed_area}]]
}

# Tie every supply pin, fill included, to its net
# global_connect skips cells marked do not touch, which left the scan_en tree's fixed buffers
# with no supply net. Their mark is lifted for the connection and set again after it.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts "supplies: [llength $untouchable] do-not-touch cells connected"
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  fail "$floating supply pins are on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check that no net shares a name with an instance
rename_clashing_nets

# Write the final database, netlist and DEF before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def

# Leave the physical-only cells out of the netlist
# They have no Liberty view, so they are named by their LEF masters.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
set handle [open $build_dir/final.v]
set physical_left [regexp -all -line {^\s*(FILLER|DECAP|TAPCELL)\S*\s} [read $handle]]
close $handle
if {$physical_left} {
  fail "final.v still holds $physical_left physical-only cells"
}
puts "wrote $build_dir/final.def and $build_dir/final.v"

# Time with extracted parasitics
extract_stage_parasitics final
report_stage final
report_cell_mix final
report_clock_latencies final
