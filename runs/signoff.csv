name,figure,value
mipgen,bench_lanes,4
mipgen,bench_tile_cycles,255.999
mipgen,cell_area_um2,10153.7
mipgen,core_area_um2,30995.7
mipgen,die_area_um2,31782.5
mipgen,excepted_endpoints,1570
mipgen,exceptions,20
mipgen,hold_slack_ns,0.007588
mipgen,max_delays_ns,15.889
mipgen,period_ns,0.889
mipgen,power_mw,68.6782
mipgen,setup_slack_ns,0.049935
mipgen,synth_cells,55214
mipgen,tile_cycles_x_lanes,1023.99
mipgen,timed_endpoints,62880
mipgen,wire_length_um,415907
mipgen_1250,bench_lanes,4
mipgen_1250,bench_tile_cycles,255.999
mipgen_1250,cell_area_um2,10351.9
mipgen_1250,core_area_um2,30995.7
mipgen_1250,die_area_um2,31782.5
mipgen_1250,excepted_endpoints,1634
mipgen_1250,exceptions,20
mipgen_1250,hold_slack_ns,0.01026
mipgen_1250,max_delays_ns,15.8
mipgen_1250,period_ns,0.8
mipgen_1250,power_mw,73.6382
mipgen_1250,setup_slack_ns,0.029634
mipgen_1250,synth_cells,55538
mipgen_1250,tile_cycles_x_lanes,1023.99
mipgen_1250,timed_endpoints,62976
mipgen_1250,wire_length_um,419214
mipgen_eco1,bench_lanes,4
mipgen_eco1,bench_tile_cycles,255.999
mipgen_eco1,cell_area_um2,10181.4
mipgen_eco1,core_area_um2,30995.7
mipgen_eco1,die_area_um2,31782.5
mipgen_eco1,excepted_endpoints,1622
mipgen_eco1,exceptions,20
mipgen_eco1,hold_slack_ns,0.007588
mipgen_eco1,max_delays_ns,15.889
mipgen_eco1,period_ns,0.889
mipgen_eco1,power_mw,68.684
mipgen_eco1,setup_slack_ns,0.050107
mipgen_eco1,synth_cells,55230
mipgen_eco1,tile_cycles_x_lanes,1023.99
mipgen_eco1,timed_endpoints,62978
mipgen_eco1,wire_length_um,417319
mipgen_l8,bench_lanes,8
mipgen_l8,bench_tile_cycles,128
mipgen_l8,bench_tile_latency,78
mipgen_l8,cell_area_um2,11864.7
mipgen_l8,core_area_um2,33949
mipgen_l8,die_area_um2,34772.3
mipgen_l8,excepted_endpoints,1620
mipgen_l8,exceptions,20
mipgen_l8,hold_slack_ns,0.012704
mipgen_l8,lanes,8
mipgen_l8,max_delays_ns,15.889
mipgen_l8,period_ns,0.889
mipgen_l8,power_mw,80.7374
mipgen_l8,setup_slack_ns,0.040553
mipgen_l8,synth_cells,69561
mipgen_l8,tile_cycles,128
mipgen_l8,tile_cycles_x_lanes,1024
mipgen_l8,timed_endpoints,65366
mipgen_l8,wire_length_um,479647
mipgen_l8_b0,bench_lanes,8
mipgen_l8_b0,bench_tile_cycles,128
mipgen_l8_b0,bench_tile_latency,78
mipgen_l8_b0,cell_area_um2,12007.6
mipgen_l8_b0,core_area_um2,33949
mipgen_l8_b0,die_area_um2,34772.3
mipgen_l8_b0,excepted_endpoints,1632
mipgen_l8_b0,exceptions,20
mipgen_l8_b0,hold_slack_ns,0.00154
mipgen_l8_b0,lanes,8
mipgen_l8_b0,max_delays_ns,15.889
mipgen_l8_b0,period_ns,0.889
mipgen_l8_b0,power_mw,80.365
mipgen_l8_b0,setup_slack_ns,0.024598
mipgen_l8_b0,synth_cells,69524
mipgen_l8_b0,tile_cycles,128
mipgen_l8_b0,tile_cycles_x_lanes,1024
mipgen_l8_b0,timed_endpoints,65372
mipgen_l8_b0,wire_length_um,490562
mipgen_l8_b1,bench_lanes,8
mipgen_l8_b1,bench_tile_cycles,128
mipgen_l8_b1,bench_tile_latency,78
mipgen_l8_b1,cell_area_um2,11993.5
mipgen_l8_b1,core_area_um2,33949
mipgen_l8_b1,die_area_um2,34772.3
mipgen_l8_b1,excepted_endpoints,1644
mipgen_l8_b1,exceptions,20
mipgen_l8_b1,hold_slack_ns,0.011631
mipgen_l8_b1,lanes,8
mipgen_l8_b1,max_delays_ns,15.889
mipgen_l8_b1,period_ns,0.889
mipgen_l8_b1,power_mw,80.6382
mipgen_l8_b1,setup_slack_ns,0.037074
mipgen_l8_b1,synth_cells,69643
mipgen_l8_b1,tile_cycles,128
mipgen_l8_b1,tile_cycles_x_lanes,1024
mipgen_l8_b1,timed_endpoints,65370
mipgen_l8_b1,wire_length_um,493934
