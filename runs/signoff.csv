name,figure,value
mieres_pbd,bench_llr_per_lane_cycle,0.9852
mieres_pbd,bench_load_end_ns,12080
mieres_pbd,bench_load_start_ns,240
mieres_pbd,cell_area_um2,6036.11
mieres_pbd,core_area_um2,12282
mieres_pbd,die_area_um2,21472.8
mieres_pbd,excepted_endpoints,1548
mieres_pbd,exceptions,14
mieres_pbd,hold_slack_ns,0.009256
mieres_pbd,max_delays_ns,0.889
mieres_pbd,period_ns,0.889
mieres_pbd,power_mw,63.9593
mieres_pbd,setup_slack_ns,0.027728
mieres_pbd,synth_cells,35110
mieres_pbd,timed_endpoints,31326
mieres_pbd,wire_length_um,231987
