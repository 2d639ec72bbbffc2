# Net names

# The scan and repeater steps named each new net after its driver. Verilog forbids a net and an
# instance of one name in a module, and a SPEF reader takes such a net's nodes for the
# instance's pins. A port's net keeps its name, so it is left to the check.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]]} continue
    set new_name ${name}_output
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    if {![$net rename $new_name]} {
      fail "net $name could not be renamed to $new_name"
    }
    incr renamed
  }
  puts "nets renamed apart from instances: $renamed"
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    fail "[llength $clashes] nets share a name with an instance ([lrange $clashes 0 9])"
  }
}
