name,figure,value
venc,bench_tile_cycles,1429
venc,cell_area_um2,14977.8
venc,core_area_um2,60311.9
venc,die_area_um2,61387.6
venc,excepted_endpoints,4679
venc,exceptions,13
venc,hold_slack_ns,0.005306
venc,max_delays_ns,15.386
venc,period_ns,0.943
venc,power_mw,93.2905
venc,setup_slack_ns,0.01447
venc,synth_cells,98106
venc,timed_endpoints,63147
venc,wire_length_um,660369
venc-straps,bench_tile_cycles,1429
venc-straps,cell_area_um2,14977.8
venc-straps,core_area_um2,60311.9
venc-straps,die_area_um2,61387.6
venc-straps,excepted_endpoints,4679
venc-straps,exceptions,13
venc-straps,hold_slack_ns,0.003322
venc-straps,max_delays_ns,15.386
venc-straps,period_ns,0.943
venc-straps,power_mw,93.2875
venc-straps,setup_slack_ns,0.01404
venc-straps,synth_cells,98106
venc-straps,timed_endpoints,63147
venc-straps,wire_length_um,659499
