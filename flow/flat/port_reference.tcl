# Port reference of gsu

source $::env(FLOW_DIR)/common.tcl

set corner $::env(FLAT_CORNER)
set out_file $::env(FLAT_OUT)/port_reference.txt
file delete $out_file

proc fail_now {message} {
  puts "port_reference: ERROR $message"
  exit 1
}

if {[catch {

# Load the top with the slices as blocks, as its sign-off does
read_timing_views $corner
read_db $::env(FLAT_TOP_DB)
set slices [get_cells -quiet -filter "ref_name == gsu_slice" *]
if {[llength $slices] != 8} {
  fail_now "the top holds [llength $slices] gsu_slice instances, not 8"
}
read_spef $::env(FLAT_TOP_SPEF)

# Let the mode's constraints pick the pin
set ::clock_tree_built 1
source $::env(FLAT_SDC)
if {![info exists outside] || ![dict exists $outside -reference_pin]} {
  fail_now "the constraints set no reference pin (port delays are [expr {[info exists outside] ? "'$outside'" : "unset"}])"
}
set pin [get_full_name [dict get $outside -reference_pin]]

# Write it for the flat session
set handle [open $out_file w]
puts $handle $pin
close $handle
puts "port_reference: corner $corner, [file tail $::env(FLAT_SDC)], port delays against $pin"

} message]} {
  fail_now $message
}
exit 0
