# Slice abstract views

source $::env(FLOW_DIR)/common.tcl

set corner $::env(ABSTRACT_CORNER)
set source $::env(ABSTRACT_SOURCE)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Load one corner only, so that its view gets its own clock-to-output
set ::clock_tree_built 1
set ::timing_model_view 1
load_stage $build_dir/$source.odb [list $corner]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Parasitics as at the source stage: extracted where the stage wrote a SPEF
if {[file exists $build_dir/$source.spef]} {
  read_spef $build_dir/$source.spef
} elseif {$source eq "5_grt"} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {$source in {final 6_route}} {
  fail "$build_dir/$source.spef is missing"
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name gsu_slice_$corner -cell_name gsu_slice $abstract_dir/gsu_slice_$corner.lib
puts "wrote $abstract_dir/gsu_slice_$corner.lib from $source"

# Write the LEF once, from the slow corner's session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/gsu_slice.lef
  puts "wrote $abstract_dir/gsu_slice.lef"
}
