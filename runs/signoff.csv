name,figure,value
venc,bench_tile_cycles,1429
venc,cell_area_um2,15217.7
venc,core_area_um2,56540.5
venc,die_area_um2,57582.3
venc,excepted_endpoints,4697
venc,exceptions,13
venc,hold_slack_ns,-0.10283
venc,max_delays_ns,15.386
venc,period_ns,0.943
venc,power_mw,97.6893
venc,setup_slack_ns,-0.053198
venc,synth_cells,98457
venc,timed_endpoints,63187
venc,wire_length_um,672571
