name,figure,value
mieres_pbd,bench_llr_per_lane_cycle,0.9902
mieres_pbd,bench_load_end_ns,12040
mieres_pbd,bench_load_start_ns,252
mieres_pbd,cell_area_um2,6069.49
mieres_pbd,core_area_um2,12282
mieres_pbd,die_area_um2,21472.8
mieres_pbd,excepted_endpoints,1552
mieres_pbd,exceptions,13
mieres_pbd,hold_slack_ns,0.010546
mieres_pbd,max_delays_ns,0.889
mieres_pbd,period_ns,0.889
mieres_pbd,power_mw,54.3448
mieres_pbd,setup_slack_ns,0.061312
mieres_pbd,synth_cells,35299
mieres_pbd,timed_endpoints,38851
mieres_pbd,wire_length_um,231242
mieres_pbd_1250,bench_llr_per_lane_cycle,0.9902
mieres_pbd_1250,bench_load_end_ns,10860
mieres_pbd_1250,bench_load_start_ns,252
mieres_pbd_1250,cell_area_um2,6052.55
mieres_pbd_1250,core_area_um2,12282
mieres_pbd_1250,die_area_um2,21472.8
mieres_pbd_1250,excepted_endpoints,1552
mieres_pbd_1250,exceptions,13
mieres_pbd_1250,hold_slack_ns,0.00726
mieres_pbd_1250,max_delays_ns,0.8
mieres_pbd_1250,period_ns,0.8
mieres_pbd_1250,power_mw,59.9398
mieres_pbd_1250,setup_slack_ns,0.03216
mieres_pbd_1250,synth_cells,35789
mieres_pbd_1250,timed_endpoints,38851
mieres_pbd_1250,wire_length_um,240838
mieres_pbd_compact,bench_llr_per_lane_cycle,0.9902
mieres_pbd_compact,bench_load_end_ns,12040
mieres_pbd_compact,bench_load_start_ns,252
mieres_pbd_compact,cell_area_um2,6025.81
mieres_pbd_compact,core_area_um2,9979.32
mieres_pbd_compact,die_area_um2,18483.6
mieres_pbd_compact,excepted_endpoints,1552
mieres_pbd_compact,exceptions,13
mieres_pbd_compact,hold_slack_ns,0.008051
mieres_pbd_compact,max_delays_ns,0.889
mieres_pbd_compact,period_ns,0.889
mieres_pbd_compact,power_mw,54.246
mieres_pbd_compact,setup_slack_ns,0.057074
mieres_pbd_compact,synth_cells,35299
mieres_pbd_compact,timed_endpoints,38851
mieres_pbd_compact,wire_length_um,232114
mieres_pbd_sram128,bench_llr_per_lane_cycle,0.9902
mieres_pbd_sram128,bench_load_end_ns,12040
mieres_pbd_sram128,bench_load_start_ns,252
mieres_pbd_sram128,cell_area_um2,6029.17
mieres_pbd_sram128,core_area_um2,19940.8
mieres_pbd_sram128,die_area_um2,21472.8
mieres_pbd_sram128,excepted_endpoints,1552
mieres_pbd_sram128,exceptions,13
mieres_pbd_sram128,hold_slack_ns,0.008393
mieres_pbd_sram128,max_delays_ns,0.889
mieres_pbd_sram128,period_ns,0.889
mieres_pbd_sram128,power_mw,46.9069
mieres_pbd_sram128,setup_slack_ns,0.062419
mieres_pbd_sram128,synth_cells,34903
mieres_pbd_sram128,timed_endpoints,38547
mieres_pbd_sram128,wire_length_um,280044
