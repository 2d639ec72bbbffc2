# gsu placement as DEF, for the layout picture

source $::env(FLOW_DIR)/common.tcl

read_physical_views
read_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
