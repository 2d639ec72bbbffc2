# Shared flow settings

set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# Library file dates, by cell group
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# Cells without a scan twin, and the platform's bars on thin cells
set dont_use_patterns {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc cell_lef {vt} {
  global platform_dir
  return $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

proc sequential_liberty {vt corner} {
  global platform_dir
  return $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

proc cell_liberties {vts corner} {
  global platform_dir liberty_dates
  set files {}
  foreach vt $vts {
    dict for {group date} $liberty_dates {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files [sequential_liberty $vt $corner]
  }
  return $files
}

# Macro views: the platform's SRAMs and any block views of the level
proc macro_lefs {} {
  global platform_dir
  set files {}
  foreach macro $::env(MACROS) {
    lappend files $platform_dir/lef/$macro.lef
  }
  if {[info exists ::env(EXTRA_LEFS)]} {
    lappend files {*}$::env(EXTRA_LEFS)
  }
  return $files
}

proc macro_liberties {corner} {
  global platform_dir
  set files {}
  foreach macro $::env(MACROS) {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(EXTRA_LIBS)]} {
    foreach pattern $::env(EXTRA_LIBS) {
      lappend files [string map [list %CORNER% $corner] $pattern]
    }
  }
  return $files
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# OpenROAD session setup, used from the physical stages only
proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef [cell_lef $vt]
  }
  foreach file [macro_lefs] {
    read_lef $file
  }
}

proc read_timing_views {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_liberties $::env(VT_LIST) $corner] [macro_liberties $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Hold repair may use the HB delay cells, which the thin-cell bar would exclude
proc apply_dont_use {} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
  unset_dont_use [get_lib_cells */HB*]
}

# Wire parasitics: the platform's layer values, with clock nets estimated on M5
# A level may scale the signal capacitance per layer (WIRE_CAP_SCALE, pairs of layer and factor,
# and "signal" for the placement estimate), where its routed nets extract more than the
# platform's values give. The clock keeps the platform's M5 values.
proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {![info exists ::env(WIRE_CAP_SCALE)] || $::env(WIRE_CAP_SCALE) eq ""} {
    return
  }
  set scale $::env(WIRE_CAP_SCALE)

  # Read the platform's values back from its file, line by line
  set handle [open $platform_dir/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  set layers {}
  set signal {}
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      dict set layers $layer [list $r $c]
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> r c]} {
      set signal [list $r $c]
    }
  }
  dict for {name factor} $scale {
    if {$name eq "signal"} {
      if {![llength $signal]} {
        fail "no set_wire_rc -signal line in $platform_dir/setRC.tcl"
      }
      lassign $signal r c
      set_wire_rc -signal -resistance $r -capacitance [expr {$c * $factor}]
    } else {
      if {![dict exists $layers $name]} {
        fail "WIRE_CAP_SCALE names $name, which $platform_dir/setRC.tcl does not set"
      }
      lassign [dict get $layers $name] r c
      set_layer_rc -layer $name -resistance $r -capacitance [expr {$c * $factor}]
    }
  }
  puts "parasitics: signal capacitance scaled by $scale"
}

# Repair slew, load and fanout on every net
# The functional constraints hold scan_en at 0, and the resizer leaves a constant net alone, so
# the scan enable tree is repaired with the case analysis lifted.
proc repair_design_all_nets {args} {
  set scan_enable [get_ports -quiet scan_en]
  unset_case_analysis $scan_enable
  repair_design {*}$args
  set_case_analysis 0 $scan_enable
}

# Read the constraints
# With the tree built, the SDC counts port delays from the register nearest the mean clock
# arrival, and it picks that register from the timing of the moment. A stage therefore reads
# the constraints again each time it has new parasitics, before it repairs or reports, because
# a pick made on a netlist without wires put the top's input paths 11 ps off sign-off's in run 26.
proc read_constraints {} {
  source $::env(SDC_FILE)
  if {[info exists outside] && [set at [lsearch -exact $outside -reference_pin]] >= 0} {
    puts "constraints: port delays count from [get_full_name [lindex $outside [expr {$at + 1}]]]"
  }
}

proc load_stage {odb corners} {
  read_physical_views
  read_timing_views $corners
  read_db $odb
  apply_dont_use
  set_parasitics_model
  read_constraints
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}

# Stage report: slack at every corner, area and cell count
proc report_stage {name} {
  global report_dir
  file mkdir $report_dir
  set file $report_dir/$name.rpt
  set handle [open $file w]
  puts $handle "stage $name"
  foreach scene [sta::scenes] {
    puts $handle [format "corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $scene \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts $handle [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $handle
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay max -from [all_registers] -to [all_registers] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> $file
  puts [exec cat $file | head -n 8]
}

# Cell mix: counts by Vt, SLVT share and utilization
proc report_cell_mix {name} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set flops 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set handle [open $report_dir/$name.cells.rpt w]
  puts $handle [format "cells %d flops %d" $cells $flops]
  dict for {vt count} $counts {
    puts $handle [format "vt %s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  puts $handle [format "cell_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f" $cell_area $macro_area $core_area]
  puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  puts [exec cat $report_dir/$name.cells.rpt]
}

# Clock latency at the register and SRAM clock pins, at every corner
proc report_clock_latencies {name} {
  global report_dir
  lassign [::clock_arrival::measure clk] clock pins means
  set handle [open $report_dir/$name.clock.rpt w]
  if {![dict size $pins]} {
    puts $handle "clock is ideal"
    close $handle
    return
  }
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $handle [format "corner %s registers %d latency_ps min %.1f mean %.1f max %.1f skew_ps %.1f" $corner \
      [llength $values] [expr {1e12 * $low}] [expr {1e12 * [dict get $means $corner]}] [expr {1e12 * $high}] \
      [expr {1e12 * ($high - $low)}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} continue
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {$pin eq ""} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock]} {
      puts $handle "sram [$inst getName] unclocked"
      continue
    }
    dict for {corner time} [dict get $arrivals $clock] {
      puts $handle [format "sram %s corner %s latency_ps %.1f" [$inst getName] $corner [expr {1e12 * $time}]]
    }
  }
  close $handle
  puts [exec cat $report_dir/$name.clock.rpt]
}

# Extracted parasitics, read back once for each corner so that the fast
# corner keeps its own annotation
proc extract_stage_parasitics {name} {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $build_dir/$name.spef
  }
  read_constraints
}
