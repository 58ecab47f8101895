name,figure,value
sce_core,bench_cycles,9824
sce_core,bench_macs_per_cycle,31.99
sce_core,bench_pointwise_int32_results_per_cycle,0.5
sce_core,bench_pointwise_results_per_cycle,1.002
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
sce_core,power_mw,102.289
sce_core,setup_slack_ns,0.057768
sce_core,synth_cells,29088
sce_core,timed_endpoints,31060
sce_core,wire_length_um,298873
