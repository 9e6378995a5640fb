name,figure,value
pemba_vsu,bench_cycles,13838
pemba_vsu,bench_lanes,3
pemba_vsu,bench_triangles,39584
pemba_vsu,cell_area_um2,16875
pemba_vsu,core_area_um2,52512.3
pemba_vsu,die_area_um2,53524.2
pemba_vsu,excepted_endpoints,312
pemba_vsu,exceptions,16
pemba_vsu,hold_slack_ns,0.002892
pemba_vsu,max_delays_ns,11.25
pemba_vsu,period_ns,1.25
pemba_vsu,power_mw,92.8567
pemba_vsu,setup_slack_ns,0.005756
pemba_vsu,synth_cells,103797
pemba_vsu,timed_endpoints,74808
pemba_vsu,triangles_per_lane_cycle,0.95351
pemba_vsu,wire_length_um,703930
