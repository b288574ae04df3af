name,figure,value
crux_tile,bench_cycles,17408
crux_tile,bench_surfel_cycles,12
crux_tile,cell_area_um2,7544.2
crux_tile,core_area_um2,20176.4
crux_tile,die_area_um2,20831.9
crux_tile,excepted_endpoints,0
crux_tile,exceptions,1
crux_tile,hold_slack_ns,0.004116
crux_tile,period_ns,1.176
crux_tile,power_mw,42.7219
crux_tile,setup_slack_ns,0.033962
crux_tile,synth_cells,50396
crux_tile,timed_endpoints,27222
crux_tile,wire_length_um,339194
