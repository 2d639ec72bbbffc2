# Scan flop swap

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $build_dir/$::env(SCAN_INPUT).odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  fail "scan_en has no net"
}

# Swap every DFFHQN for the SDFH of its drive and Vt, keeping its name
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      fail "no scan twin for $name"
    }

    # Rebuild the flop on its twin, since odb swaps only masters with equal pins
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend others "[$inst getName] ($name)"
  }
}
if {[llength $others]} {
  fail "registers without a scan twin: [lrange $others 0 9]"
}

# Check that every clock gate takes scan_en as its test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $enable} {
    fail "clock gate [$inst getName] has its SE off scan_en"
  }
  incr gates
}

global_connect
puts "scan swap: $swapped flops to SDFH, $gates clock gates on scan_en"
file mkdir $report_dir
set handle [open $report_dir/scan_swap.rpt w]
puts $handle "swapped_flops $swapped"
puts $handle "clock_gates $gates"
close $handle

save_stage $::env(SCAN_OUTPUT)
