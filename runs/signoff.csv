name,figure,value
rognac_sce,bench_cycles,9823
rognac_sce,bench_macs_per_cycle,31.99
rognac_sce,bench_pointwise_int32_results_per_cycle,0.5
rognac_sce,bench_pointwise_results_per_cycle,1.002
rognac_sce,bench_requant_negative_ties,6192
rognac_sce,bench_stream_broadcast_flits_per_cycle,1
rognac_sce,bench_stream_flits_per_cycle,1
rognac_sce,bench_stride2_cycles_per_pixel,36.01
rognac_sce,cell_area_um2,8151.53
rognac_sce,core_area_um2,105019
rognac_sce,die_area_um2,192083
rognac_sce,excepted_endpoints,216
rognac_sce,exceptions,12
rognac_sce,hold_slack_ns,0.003488
rognac_sce,max_delays_ns,5.709
rognac_sce,period_ns,0.709
rognac_sce,power_mw,640.155
rognac_sce,setup_slack_ns,0.004431
rognac_sce,synth_cells,35712
rognac_sce,timed_endpoints,45006
rognac_sce,wire_length_um,867189
rognac_sce_eco,bench_cycles,9823
rognac_sce_eco,bench_macs_per_cycle,31.99
rognac_sce_eco,bench_pointwise_int32_results_per_cycle,0.5
rognac_sce_eco,bench_pointwise_results_per_cycle,1.002
rognac_sce_eco,bench_requant_negative_ties,6192
rognac_sce_eco,bench_stream_broadcast_flits_per_cycle,1
rognac_sce_eco,bench_stream_flits_per_cycle,1
rognac_sce_eco,bench_stride2_cycles_per_pixel,36.01
rognac_sce_eco,cell_area_um2,8181.01
rognac_sce_eco,core_area_um2,105019
rognac_sce_eco,die_area_um2,192083
rognac_sce_eco,excepted_endpoints,216
rognac_sce_eco,exceptions,12
rognac_sce_eco,hold_slack_ns,0.007478
rognac_sce_eco,max_delays_ns,5.709
rognac_sce_eco,period_ns,0.709
rognac_sce_eco,power_mw,640.423
rognac_sce_eco,setup_slack_ns,0.003801
rognac_sce_eco,synth_cells,35712
rognac_sce_eco,timed_endpoints,45006
rognac_sce_eco,wire_length_um,847210
sce_core,bench_cycles,9823
sce_core,bench_macs_per_cycle,31.99
sce_core,bench_pointwise_int32_results_per_cycle,0.5
sce_core,bench_pointwise_results_per_cycle,1.002
sce_core,bench_requant_negative_ties,6192
sce_core,bench_stream_broadcast_flits_per_cycle,1
sce_core,bench_stream_flits_per_cycle,1
sce_core,bench_stride2_cycles_per_pixel,36.01
sce_core,cell_area_um2,5964.65
sce_core,core_area_um2,26290.8
sce_core,die_area_um2,26290.8
sce_core,excepted_endpoints,0
sce_core,exceptions,4
sce_core,hold_slack_ns,0.011995
sce_core,period_ns,0.709
sce_core,power_mw,102.277
sce_core,setup_slack_ns,0.057768
sce_core,synth_cells,29088
sce_core,timed_endpoints,31060
sce_core,wire_length_um,298873
