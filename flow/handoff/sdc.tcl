# Stand-alone hand-off SDC

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)
set out_file $::env(HANDOFF_SDC)
set script flow/handoff/sdc.tcl
file delete $out_file

proc fail_now {message} {
  puts "handoff_sdc: ERROR $message"
  exit 1
}

# Commands that set constraints, each written out as the committed SDC issues it
set recorded {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_clock_gating_check
  set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
  set_fanout_load set_port_fanout_number set_timing_derate set_case_analysis set_logic_zero
  set_logic_one set_logic_dc set_false_path set_multicycle_path set_max_delay set_min_delay
  group_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_min_pulse_width set_max_time_borrow set_data_check set_ideal_network set_ideal_latency
  set_ideal_transition set_operating_conditions set_wire_load_model set_wire_load_mode
  set_resistance set_min_capacitance set_max_area set_voltage
}

namespace eval ::handoff::real {}
namespace eval ::handoff {
  variable calls {}
  variable depth 0
}

# Keep the call with the file and line that issued it
proc ::handoff::call {command args} {
  variable calls
  variable depth
  if {!$depth} {
    set frame [info frame -1]
    set line 0
    if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
      set line [dict get $frame line]
      if {[file normalize [dict get $frame file]] ne [file normalize $::constraints]} {
        set line 0
      }
    }
    lappend calls [list $command $line $args]
  }
  incr depth
  catch {uplevel 1 [list ::handoff::real::$command {*}$args]} result options
  incr depth -1
  return -options $options $result
}

# Name a list of timer objects as the SDC query that finds exactly them
proc ::handoff::kind {object} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
    return $type
  }
  return ""
}

proc ::handoff::name {object} {
  return [get_property $object full_name]
}

# Whole buses become one pattern, and every query is read back against the objects
proc ::handoff::port_patterns {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base members} $bits {
    set whole [lsort [lmap port [get_ports -quiet "$base\[*\]"] {name $port}]]
    if {$whole eq [lsort $members]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return [lsort $names]
}

proc ::handoff::query {objects} {
  set types [lsort -unique [lmap object $objects {kind $object}]]
  if {[llength $types] != 1} {
    fail_now "cannot write a list of [join $types {, }] objects as one query"
  }
  set type [lindex $types 0]
  switch $type {
    Port {
      set kept {}
      foreach port $objects {
        if {[sta::port_direction $port] ni {power ground}} {
          lappend kept $port
        }
      }
      set objects $kept
      set text "get_ports {[join [port_patterns $objects]]}"
    }
    Pin { set text "get_pins {[join [lsort [lmap object $objects {name $object}]]]}" }
    Clock { set text "get_clocks {[join [lsort [lmap object $objects {name $object}]]]}" }
    LibertyCell { set text "get_lib_cells {[join [lsort [lmap object $objects {name $object}]]]}" }
    Instance { set text "get_cells {[join [lsort [lmap object $objects {name $object}]]]}" }
    Net { set text "get_nets {[join [lsort [lmap object $objects {name $object}]]]}" }
    LibertyPort { set text "get_lib_pins {[join [lsort [lmap object $objects {name $object}]]]}" }
    default { fail_now "cannot name a $type object in an SDC" }
  }
  set found [lsort [lmap object [uplevel #0 $text] {name $object}]]
  set wanted [lsort [lmap object $objects {name $object}]]
  if {$found ne $wanted} {
    fail_now "'$text' finds [llength $found] objects, not the [llength $wanted] that the SDC named"
  }
  return "\[$text\]"
}

proc ::handoff::words {arguments} {
  set words {}
  foreach argument $arguments {
    if {[llength $argument] && [kind [lindex $argument 0]] ne ""} {
      lappend words [query $argument]
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words]
}

# The comment that governs a line: the nearest comment block above it within its paragraph
proc ::handoff::comment {lines number} {
  set at [expr {$number - 2}]
  while {$at >= 0 && [string trim [lindex $lines $at]] ne "" && ![string match "#*" [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  set block {}
  while {$at >= 0 && [string match "#*" [string trim [lindex $lines $at]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $at]]]
    incr at -1
  }
  return $block
}

if {[catch {

# Check the inputs
set liberty_files $::env(HANDOFF_LIBERTY)
foreach file [concat $liberty_files [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $constraints]] {
  if {![file readable $file]} {
    fail_now "missing input $file"
  }
}
puts "handoff_sdc: $design $mode $corner from $::env(HANDOFF_DB) with [file tail $constraints]"

# Load one corner, the routed database and its parasitics, as sign-off loads the level
suppress_message STA 1212
foreach file $liberty_files {
  read_liberty $file
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Record the committed SDC on the built tree
foreach command $recorded {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real::$command
  interp alias {} ::$command {} ::handoff::call $command
}
set ::clock_tree_built 1
source $constraints
foreach command $recorded {
  if {[info commands ::handoff::real::$command] eq ""} continue
  rename ::$command {}
  rename ::handoff::real::$command ::$command
}
puts "handoff_sdc: [llength $::handoff::calls] constraint commands issued"

# Propagate any clock that the SDC left ideal, as sign-off does
set ideal {}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    lappend ideal $clock
  }
}
if {[llength $ideal]} {
  set_propagated_clock $ideal
  lappend ::handoff::calls [list set_propagated_clock -1 [list $ideal]]
}

# Read the parasitics again, since the SDC has asked for arrivals
read_spef $::env(HANDOFF_SPEF)

# Find the reference pins and their clock arrival, midway between early and late
set references {}
foreach call $::handoff::calls {
  lassign $call command line arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    dict set references [get_full_name [lindex $arguments $at+1]] 1
  }
}
set notes {}
foreach pin [dict keys $references] {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  set arrival [format %.1f [expr {($early + $late) / 2}]]
  lappend notes "$pin $arrival"
  puts "handoff_sdc: $design $mode $corner port delays against $pin, clock arrival $arrival ps"
}

# Write the file
set source_file [open $constraints]
set lines [split [read $source_file] "\n"]
close $source_file
set handle [open $out_file.tmp w]
puts $handle "# Generated by $script from [file tail $constraints] at $corner; edit that file and write this one again"
puts $handle "# $design $mode constraints at $corner, with the clock tree built"
puts $handle "# Values are in ps and fF, as in the ASAP7 Liberty views."
foreach note $notes {
  lassign $note pin arrival
  puts $handle "# The port delays count from the clock at $pin, the register pin that sign-off takes as"
  puts $handle "# nearest the mean clock arrival at $corner. The clock reaches it $arrival ps after clk at $corner, so"
  puts $handle "# this file holds at $corner only."
}
set last_comment ""
foreach call $::handoff::calls {
  lassign $call command line arguments
  if {$line > 0} {
    set comment [::handoff::comment $lines $line]
  } elseif {$line < 0} {
    set comment [list "# Propagate every clock, as sign-off does"]
  } else {
    set comment $last_comment
  }
  if {$comment ne $last_comment} {
    puts $handle ""
    foreach text $comment {
      puts $handle $text
    }
    set last_comment $comment
  }
  puts $handle "$command [::handoff::words $arguments]"
}
close $handle
file rename -force $out_file.tmp $out_file
puts "handoff_sdc: wrote $out_file"

} message]} {
  fail_now $message
}
exit 0
