# gsu routed DEF

read_db $::env(BUILD_DIR)/6_route.odb
write_def $::env(BUILD_DIR)/reports/6_route.def
puts "wrote $::env(BUILD_DIR)/reports/6_route.def"
