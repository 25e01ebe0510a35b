name,figure,value
vector_cluster,bench_bank_read_pct,12.5
vector_cluster,bench_full_load_from_ns,2337
vector_cluster,bench_full_load_to_ns,5270
vector_cluster,bench_idle_from_ns,1816
vector_cluster,bench_idle_to_ns,5568
vector_cluster,bench_int8_macs_per_cycle,32
vector_cluster,bench_partial_load_from_ns,825
vector_cluster,bench_partial_load_to_ns,10850
vector_cluster,cell_area_um2,5410.27
vector_cluster,core_area_um2,104493
vector_cluster,die_area_um2,108018
vector_cluster,excepted_endpoints,2360
vector_cluster,exceptions,11
vector_cluster,hold_slack_ns,0.009497
vector_cluster,max_delays_ns,10.938
vector_cluster,period_ns,0.938
vector_cluster,power_mw,314.049
vector_cluster,setup_slack_ns,0.060988
vector_cluster,synth_cells,20010
vector_cluster,timed_endpoints,65899
vector_cluster,wire_length_um,701222
vector_cluster_eco1,bench_bank_read_pct,12.5
vector_cluster_eco1,bench_full_load_from_ns,2337
vector_cluster_eco1,bench_full_load_to_ns,5270
vector_cluster_eco1,bench_idle_from_ns,1816
vector_cluster_eco1,bench_idle_to_ns,5568
vector_cluster_eco1,bench_int8_macs_per_cycle,32
vector_cluster_eco1,bench_partial_load_from_ns,825
vector_cluster_eco1,bench_partial_load_to_ns,10850
vector_cluster_eco1,cell_area_um2,5446.75
vector_cluster_eco1,core_area_um2,104493
vector_cluster_eco1,die_area_um2,108018
vector_cluster_eco1,excepted_endpoints,346
vector_cluster_eco1,exceptions,11
vector_cluster_eco1,hold_slack_ns,0.004863
vector_cluster_eco1,max_delays_ns,10.938
vector_cluster_eco1,period_ns,0.938
vector_cluster_eco1,power_mw,314.36
vector_cluster_eco1,setup_slack_ns,0.059956
vector_cluster_eco1,synth_cells,20010
vector_cluster_eco1,timed_endpoints,65898
vector_cluster_eco1,wire_length_um,703378
vector_cluster_eco2,bench_bank_read_pct,12.5
vector_cluster_eco2,bench_full_load_from_ns,2337
vector_cluster_eco2,bench_full_load_to_ns,5270
vector_cluster_eco2,bench_idle_from_ns,1816
vector_cluster_eco2,bench_idle_to_ns,5568
vector_cluster_eco2,bench_int8_macs_per_cycle,32
vector_cluster_eco2,bench_partial_load_from_ns,825
vector_cluster_eco2,bench_partial_load_to_ns,10850
vector_cluster_eco2,cell_area_um2,5410.27
vector_cluster_eco2,core_area_um2,104493
vector_cluster_eco2,die_area_um2,108018
vector_cluster_eco2,excepted_endpoints,358
vector_cluster_eco2,exceptions,11
vector_cluster_eco2,hold_slack_ns,0.009497
vector_cluster_eco2,max_delays_ns,10.938
vector_cluster_eco2,period_ns,0.938
vector_cluster_eco2,power_mw,314.05
vector_cluster_eco2,setup_slack_ns,0.061357
vector_cluster_eco2,synth_cells,20009
vector_cluster_eco2,timed_endpoints,65900
vector_cluster_eco2,wire_length_um,701533
vector_cluster_eco3,bench_bank_read_pct,12.5
vector_cluster_eco3,bench_full_load_from_ns,2337
vector_cluster_eco3,bench_full_load_to_ns,5270
vector_cluster_eco3,bench_idle_from_ns,1816
vector_cluster_eco3,bench_idle_to_ns,5568
vector_cluster_eco3,bench_int8_macs_per_cycle,32
vector_cluster_eco3,bench_partial_load_from_ns,825
vector_cluster_eco3,bench_partial_load_to_ns,10850
vector_cluster_eco3,cell_area_um2,5410.27
vector_cluster_eco3,core_area_um2,104493
vector_cluster_eco3,die_area_um2,108018
vector_cluster_eco3,excepted_endpoints,358
vector_cluster_eco3,exceptions,11
vector_cluster_eco3,hold_slack_ns,0.009497
vector_cluster_eco3,max_delays_ns,10.938
vector_cluster_eco3,period_ns,0.938
vector_cluster_eco3,power_mw,314.05
vector_cluster_eco3,setup_slack_ns,0.042058
vector_cluster_eco3,synth_cells,20015
vector_cluster_eco3,timed_endpoints,65900
vector_cluster_eco3,wire_length_um,701698
vector_unit,bench_bank_read_pct,12.5
vector_unit,bench_full_load_from_ns,1415
vector_unit,bench_full_load_to_ns,4316
vector_unit,bench_int8_macs_per_cycle,8
vector_unit,cell_area_um2,6176.58
vector_unit,core_area_um2,18995.2
vector_unit,die_area_um2,19298.3
vector_unit,excepted_endpoints,0
vector_unit,exceptions,2
vector_unit,hold_slack_ns,0.008996
vector_unit,period_ns,0.938
vector_unit,power_mw,71.7101
vector_unit,setup_slack_ns,0.04413
vector_unit,synth_cells,27700
vector_unit,timed_endpoints,58104
vector_unit,wire_length_um,345539
