# Top abstract and timing views

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# Load one corner only, so that its view gets its own clock-to-output
read_physical_views
read_timing_views [list $corner]
read_db $::env(TOP_DIR)/$stage.odb
set_parasitics_model

# Read the functional constraints without their driving cells
# write_timing_model would fold the port driver into every arc.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {!$dropped} {
  fail "$::env(SDC_FILE) has no set_driving_cell to leave out"
}
set view_sdc $::env(VIEW_SDC)
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
source $view_sdc
puts "views: $::env(SDC_FILE) read without its $dropped set_driving_cell lines"

# Read the stage's parasitics
if {[file exists $::env(TOP_DIR)/$stage.spef]} {
  read_spef $::env(TOP_DIR)/$stage.spef
  puts "views: parasitics from $::env(TOP_DIR)/$stage.spef"
} elseif {$stage eq "final"} {
  fail "$::env(TOP_DIR)/final.spef is missing"
} else {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement of $stage"
}

# Write the timing view of this corner
set start [clock seconds]
write_timing_model -library_name gsu_$corner -cell_name gsu $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB) from $stage in [expr {[clock seconds] - $start}] s"

# Write the abstract once, from the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF) from $stage"
}
