# Flat timing of gsu

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set platform_dir $::env(PLATFORM_DIR)
set failures {}
file mkdir $out_dir

proc fail_now {message} {
  puts "flat_timing: ERROR $message"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# Collect a report into a string
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail_now "$command: $message"
  }
  return $text
}

# Stop at once on any Tcl error, since sta would otherwise exit 0
if {[catch {

# Check every input file
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
set design_files [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) $::env(FLAT_PORT_REFERENCE)]
foreach file [concat $liberty_files $design_files] {
  if {![file readable $file]} {
    fail_now "missing input $file"
  }
}
puts "flat_timing: corner $corner, mode $mode"
puts "flat_timing: top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
puts "flat_timing: slice $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF)"

# Read the cells of one corner and the SRAMs, whose view is typical only
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

# Link both levels flat
# Fill, decap and taps have no Liberty view and link as empty black boxes.
suppress_msg 198
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design gsu
set slices [lsort [lmap cell [get_cells -filter "ref_name == gsu_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  fail_now "the top holds [llength $slices] gsu_slice instances, not 8"
}
puts "flat_timing: linked gsu with [llength $slices] slices"

# Read the top's parasitics, then each slice's under its instance path
set spef_log $out_dir/spef.log
sta::redirect_file_begin $spef_log
set status [catch {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
} message]
sta::redirect_file_end
if {$status} {
  fail_now "reading parasitics: $message"
}
set spef_warnings [llength [regexp -all -inline -line {^Warning.*not found} [exec cat $spef_log]]]
puts "flat_timing: SPEF names not found in the netlist: $spef_warnings"
if {$spef_warnings} {
  lappend failures "$spef_warnings SPEF names match nothing in the netlist (see $spef_log)"
}

# Count drivers without parasitics, by level
# A driver with no load across the hierarchy (the tree's dummy loads) needs none.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated [dict create top 0]
foreach slice $slices {
  dict set unannotated $slice 0
}
set unloaded 0
set handle [open $out_dir/unannotated.rpt w]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    fail_now "unparsed line in the annotation report: $line"
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  if {!$loads} {
    incr unloaded
    continue
  }
  puts $handle $name
  set level top
  if {[regexp {^(u_slice_r[01]_c[0-3])/} $name -> slice]} {
    set level $slice
  }
  dict incr unannotated $level
}
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail_now "the annotation report has no count of unannotated drivers"
}
dict for {level count} $unannotated {
  puts "flat_timing: unannotated loaded drivers $level $count"
  if {$count} {
    lappend failures "$count loaded drivers of $level have no parasitics (see $out_dir/unannotated.rpt)"
  }
}
puts "flat_timing: drivers without loads left out: $unloaded"

# Read the mode's constraints on the built tree
# The port delays count from the register pin that the top's constraints pick with the
# slices as blocks. The mean over all registers here takes in the slices' too and lies earlier.
set handle [open $::env(FLAT_PORT_REFERENCE)]
set ::port_reference_pin [string trim [read $handle]]
close $handle
if {$::port_reference_pin eq "" || [get_pins -quiet $::port_reference_pin] eq ""} {
  fail_now "port reference pin '$::port_reference_pin' from $::env(FLAT_PORT_REFERENCE) is not in the netlist"
}
puts "flat_timing: port delays against $::port_reference_pin"
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# Derate the slices' SRAMs as the slice's own constraints do
set srams [get_lib_cells -quiet */fakeram_256x*]
if {![llength $srams]} {
  fail_now "no SRAM cells in the libraries read"
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, or whose ENA is
# held at 0 by a tie-off, so gated registers would go unclocked in shift. Hold the scan
# flops' SE pins at 1 in place of the port and leave both gate inputs unknown, which
# passes the clock through every gate as SE does on silicon.
set scan_held {}
set gates_unknown {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [all_registers -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin ne ""} {
      lappend scan_enables $pin
      dict set scan_held [get_full_name $cell] 1
    }
  }
  set_case_analysis 1 $scan_enables
  set gate_inputs [get_pins -quiet -of_objects [get_cells -hier -filter "ref_name =~ ICG*" *] -filter "lib_pin_name =~ ENA || lib_pin_name =~ SE"]
  set_logic_dc $gate_inputs
  foreach pin $gate_inputs {
    dict set gates_unknown [get_full_name $pin] 1
  }
  puts "flat_timing: scan_en held at 1 on [llength $scan_enables] scan flops, [llength $gate_inputs] clock gate inputs left unknown"
}

# Sum up setup and hold
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set summary [open $out_dir/summary.rpt w]
set line [format "flat %s %s setup_wns_ps %s setup_tns_ps %s hold_wns_ps %s hold_tns_ps %s" $mode $corner \
  [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns]]
puts $summary $line
puts "flat_timing: $line"
if {$setup_wns < 0} {
  lappend failures "setup slack [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  lappend failures "hold slack [ps $hold_wns] ps"
}

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_dir/hold.rpt

# Find the registers whose clock a constant stops
# In func these are the stations of the lanes that the top ties off in columns 1 to 3.
# A clock that misses registers for any other reason shows in shift, where none may stop.
set stopped {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  if {[catch {expr {abs($late) < 1e9}} known] || !$known} {
    dict set stopped [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts $summary "stopped_registers [dict size $stopped]"
puts "flat_timing: registers whose clock a constant stops: [dict size $stopped]"
if {$mode eq "shift" && [dict size $stopped]} {
  lappend failures "[dict size $stopped] registers get no clock in shift"
}

# Find endpoints without a check
# Left out are endpoints on registers with a stopped clock or that only such registers
# reach, and in shift the D pins of the held scan flops, whose checks all need SE at 0,
# and the clock gate inputs left unknown, which SE at 1 overrides.
set setup_check [captured {check_setup -verbose}]
set handle [open $out_dir/check_setup.rpt w]
puts $handle $setup_check
close $handle
set section ""
set unconstrained {}
set excused 0
set problems 0
foreach line [split $setup_check "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    fail_now "unparsed line from check_setup: $line"
  }
  if {![string match "*unconstrained endpoints*" $section]} {
    incr problems
    continue
  }
  set instance [file dirname $name]
  if {[dict exists $stopped $instance]} {
    incr excused
    continue
  }
  if {[file tail $name] eq "D" && [dict exists $scan_held $instance]} {
    incr excused
    continue
  }
  if {[dict exists $gates_unknown $name]} {
    incr excused
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins $name]
  }
  set sources [get_fanin -to $endpoint -startpoints_only -flat]
  set live 0
  foreach source $sources {
    if {![dict exists $stopped [file dirname [get_full_name $source]]]} {
      incr live
    }
  }
  if {[llength $sources] && !$live} {
    incr excused
    continue
  }
  lappend unconstrained $name
}
set handle [open $out_dir/unconstrained.rpt w]
puts $handle [join $unconstrained "\n"]
close $handle
set line "unconstrained_endpoints [llength $unconstrained] left_out $excused other_check_setup_items $problems"
puts $summary $line
puts "flat_timing: $line"
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints (see $out_dir/unconstrained.rpt)"
}
if {$problems} {
  lappend failures "$problems more items from check_setup (see $out_dir/check_setup.rpt)"
}

# Time the lanes across each channel
# Every crossing is at the west edge of one slice: from the router output registers or
# the station of the slice to its west, and back to the merge or that station.
set lane_groups {
  rows_in {west_row_valid* west_row_data*}
  credits_out {west_credit*}
  results_out {west_res_valid* west_res_last* west_res_data*}
  result_credits_in {west_res_credit*}
  control {rst_n scan_en scan_in* scan_out*}
}
set handle [open $out_dir/boundary.rpt w]
foreach slice $slices {
  foreach {group patterns} $lane_groups {
    set pins [get_pins [lmap pattern $patterns {string cat $slice / $pattern}]]
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        set line [format "boundary %s %-17s %s none" $slice $group $check]
      } else {
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set line [format "boundary %s %-17s %s slack_ps %.1f from %s to %s" $slice $group $check $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      puts $handle $line
      if {($check eq "setup" && $corner eq "SS") || ($check eq "hold" && $corner eq "FF")} {
        puts $summary $line
        puts "flat_timing: $line"
      }
    }
  }
}
close $handle

# List the clock arrival at every register and SRAM clock pin
# Shift is used because every clock gate passes the clock there. Each arrival is the
# mean of early and late, so the derates cancel, and it includes the modelled driver
# of the clk port.
if {$mode eq "shift"} {
  set handle [open $out_dir/clock_arrivals.txt w]
  puts $handle "# corner $corner, mode $mode, clock arrival from clk in ps"
  set missing 0
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[catch {expr {abs($early) < 1e9 && abs($late) < 1e9}} known] || !$known} {
      incr missing
      puts $handle "[get_full_name $pin] $cell none"
      continue
    }
    puts $handle [format "%s %s %.1f" [get_full_name $pin] $cell [expr {($early + $late) / 2}]]
  }
  close $handle
  puts "flat_timing: wrote $out_dir/clock_arrivals.txt ($missing clock pins without an arrival)"
}

close $summary

} message]} {
  fail_now $message
}

# Give the verdict
foreach failure $failures {
  puts "flat_timing: FAIL $failure"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL $mode $corner"
  exit 1
}
puts "flat_timing: PASS $mode $corner"
exit 0
