name,figure,value
gsu,bench_cycles,6809
gsu,bench_rows_per_kcycle,4000
gsu,cell_area_um2,8484.17
gsu,core_area_um2,163602
gsu,die_area_um2,163602
gsu,excepted_endpoints,0
gsu,exceptions,1
gsu,hold_slack_ns,0.00668
gsu,period_ns,0.888889
gsu,power_mw,293.886
gsu,setup_slack_ns,0.010571
gsu,synth_cells,46923
gsu,timed_endpoints,57607
gsu,wire_length_um,637896
gsu_slice,bench_updates_per_kcycle,500
gsu_slice,cell_area_um2,3205.3
gsu_slice,core_area_um2,15869.5
gsu_slice,die_area_um2,16390
gsu_slice,excepted_endpoints,0
gsu_slice,exceptions,1
gsu_slice,hold_slack_ns,0.008013
gsu_slice,period_ns,0.888889
gsu_slice,power_mw,34.5847
gsu_slice,setup_slack_ns,0.012575
gsu_slice,synth_cells,16638
gsu_slice,timed_endpoints,24909
gsu_slice,wire_length_um,219601
