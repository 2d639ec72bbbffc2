# Top views from an earlier stage

source $::env(FLOW_DIR)/common.tcl

set stage $::env(FLAT_TOP_STAGE)
set out_dir $::env(FLAT_VIEW_DIR)
file mkdir $out_dir

# Load the stage at the slow corner
set ::clock_tree_built 1
load_stage $::env(TOP_DIR)/$stage.odb {SS}

# Rename nets that share a name with an instance, because a SPEF reader takes
# such a net's node (net:3) for a pin of the instance
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_output"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# Write the netlist, and the database that the port reference reads
write_verilog $out_dir/gsu.v
puts "wrote $out_dir/gsu.v from $stage"
write_db $out_dir/gsu.odb
puts "wrote $out_dir/gsu.odb from $stage"

# Estimate wires from placement, since no stage before detailed route has extracted ones
estimate_parasitics -placement -spef_file $out_dir/gsu.spef
puts "wrote $out_dir/gsu.spef from $stage (placement estimate)"
