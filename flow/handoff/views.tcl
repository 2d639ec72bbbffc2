# Hand-off timing views

set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_CONSTRAINTS)
set view_lib $::env(VIEW_LIB)
file delete $view_lib

proc fail_now {message} {
  puts "views: ERROR $message"
  exit 1
}

if {[catch {

# Check the inputs
set liberty_files $::env(VIEW_LIBERTY)
foreach file [concat $liberty_files [list $::env(VIEW_DB) $::env(VIEW_SPEF) $constraints]] {
  if {![file readable $file]} {
    fail_now "missing input $file"
  }
}

# Load one corner only, so that its view gets its own clock-to-output
suppress_message STA 1212
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
puts "views: $design $mode $corner from $::env(VIEW_DB) with $::env(VIEW_SPEF)"

# Read the mode's constraints without their driving cells
# write_timing_model would fold the port driver into every arc.
set source_file [open $constraints]
set lines [split [read $source_file] "\n"]
close $source_file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr {[llength $lines] - [llength $kept]}]
if {!$dropped} {
  fail_now "$constraints has no set_driving_cell to leave out"
}
set view_sdc $::env(VIEW_SDC)
file mkdir [file dirname $view_sdc]
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
set ::timing_model_view 1
source $view_sdc
puts "views: $constraints read without its $dropped set_driving_cell lines"

# Read the parasitics again, since the SDC has asked for arrivals
# Without this the timer keeps the reduced net models from before, and the slice's
# clock-to-output at SS came out 42 ps late.
read_spef $::env(VIEW_SPEF)

# Write the view of this mode and corner
set start [clock seconds]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view_lib
puts "views: wrote $view_lib in [expr {[clock seconds] - $start}] s"

# Write the abstract where one is asked for
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}

} message]} {
  fail_now $message
}
exit 0
