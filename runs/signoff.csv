name,figure,value
crux_ssr,bench_cycles,17399
crux_ssr,bench_surfel_cycles,12
crux_ssr,cell_area_um2,10705.2
crux_ssr,core_area_um2,262886
crux_ssr,die_area_um2,265405
crux_ssr,excepted_endpoints,1452
crux_ssr,exceptions,7
crux_ssr,hold_slack_ns,0.005942
crux_ssr,max_delays_ns,11.176
crux_ssr,period_ns,1.176
crux_ssr,power_mw,351.435
crux_ssr,setup_slack_ns,0.018058
crux_ssr,synth_cells,54942
crux_ssr,timed_endpoints,64058
crux_ssr,wire_length_um,986310
crux_tile,bench_cycles,17399
crux_tile,bench_surfel_cycles,12
crux_tile,cell_area_um2,7570.68
crux_tile,core_area_um2,20176.4
crux_tile,die_area_um2,20831.9
crux_tile,excepted_endpoints,0
crux_tile,exceptions,1
crux_tile,hold_slack_ns,0.003723
crux_tile,period_ns,1.176
crux_tile,power_mw,42.7101
crux_tile,setup_slack_ns,0.024628
crux_tile,synth_cells,50464
crux_tile,timed_endpoints,27274
crux_tile,wire_length_um,335896
