name,figure,value
tbin_slice,bench_slice_inserts_per_cycle_rotation,1
tbin_slice,cell_area_um2,5827.01
tbin_slice,core_area_um2,15217.5
tbin_slice,die_area_um2,15757.6
tbin_slice,excepted_endpoints,0
tbin_slice,exceptions,1
tbin_slice,hold_slack_ns,0.005324
tbin_slice,period_ns,1.25
tbin_slice,power_mw,33.743
tbin_slice,setup_slack_ns,0.011792
tbin_slice,synth_cells,40995
tbin_slice,timed_endpoints,29217
tbin_slice,wire_length_um,308081
tbin_top,bench_inserts_per_cycle,4
tbin_top,bench_inserts_per_cycle_rotation,4
tbin_top,bench_inserts_per_cycle_unsorted,0.14
tbin_top,bench_resolve_latency_cycles,10
tbin_top,cell_area_um2,4706.57
tbin_top,core_area_um2,168628
tbin_top,die_area_um2,168628
tbin_top,excepted_endpoints,9042
tbin_top,exceptions,21
tbin_top,hold_slack_ns,0.000868
tbin_top,max_delays_ns,12.25
tbin_top,period_ns,1.25
tbin_top,power_mw,288.014
tbin_top,setup_slack_ns,0.084827
tbin_top,synth_cells,16224
tbin_top,timed_endpoints,29599
tbin_top,wire_length_um,779372
