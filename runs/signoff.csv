name,figure,value
crux_tile,bench_cycles,17408
crux_tile,bench_surfel_cycles,12
crux_tile,cell_area_um2,7569.73
crux_tile,core_area_um2,20176.4
crux_tile,die_area_um2,20831.9
crux_tile,excepted_endpoints,0
crux_tile,exceptions,1
crux_tile,hold_slack_ns,-0.002702
crux_tile,period_ns,1.176
crux_tile,power_mw,42.7003
crux_tile,setup_slack_ns,0.051879
crux_tile,synth_cells,50464
crux_tile,timed_endpoints,27274
crux_tile,wire_length_um,337252
