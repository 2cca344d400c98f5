name,figure,value
mulberry_ez,bench_inphase_samples_per_clock,14.8
mulberry_ez,bench_quad_latency_cycles,10
mulberry_ez,bench_samples_per_clock,16
mulberry_ez,bench_tile_swap_cycles,1785
mulberry_ez,cell_area_um2,9510.94
mulberry_ez,core_area_um2,91409
mulberry_ez,die_area_um2,92781.4
mulberry_ez,excepted_endpoints,528
mulberry_ez,exceptions,11
mulberry_ez,hold_slack_ns,0.006396
mulberry_ez,max_delays_ns,11.176
mulberry_ez,period_ns,1.176
mulberry_ez,power_mw,405.574
mulberry_ez,setup_slack_ns,0.008877
mulberry_ez,synth_cells,38700
mulberry_ez,timed_endpoints,58029
mulberry_ez,wire_length_um,825486
mulberry_ez_final,bench_inphase_samples_per_clock,14.8
mulberry_ez_final,bench_quad_latency_cycles,10
mulberry_ez_final,bench_samples_per_clock,16
mulberry_ez_final,bench_tile_swap_cycles,1785
mulberry_ez_final,cell_area_um2,9530.41
mulberry_ez_final,core_area_um2,91409
mulberry_ez_final,die_area_um2,92781.4
mulberry_ez_final,excepted_endpoints,528
mulberry_ez_final,exceptions,11
mulberry_ez_final,hold_slack_ns,0.008282
mulberry_ez_final,max_delays_ns,11.176
mulberry_ez_final,period_ns,1.176
mulberry_ez_final,power_mw,407.434
mulberry_ez_final,setup_slack_ns,0.011878
mulberry_ez_final,synth_cells,38700
mulberry_ez_final,timed_endpoints,58037
mulberry_ez_final,wire_length_um,825817
mulberry_slice,bench_inphase_samples_per_clock,14.8
mulberry_slice,bench_quad_latency_cycles,10
mulberry_slice,bench_samples_per_clock,16
mulberry_slice,bench_tile_swap_cycles,1785
mulberry_slice,cell_area_um2,4387.36
mulberry_slice,core_area_um2,13072.7
mulberry_slice,die_area_um2,13599.5
mulberry_slice,excepted_endpoints,0
mulberry_slice,exceptions,4
mulberry_slice,hold_slack_ns,0.01529
mulberry_slice,period_ns,1.176
mulberry_slice,power_mw,95.7564
mulberry_slice,setup_slack_ns,0.025902
mulberry_slice,synth_cells,23922
mulberry_slice,timed_endpoints,21785
mulberry_slice,wire_length_um,257901
mulberry_slice_final,bench_inphase_samples_per_clock,14.8
mulberry_slice_final,bench_quad_latency_cycles,10
mulberry_slice_final,bench_samples_per_clock,16
mulberry_slice_final,bench_tile_swap_cycles,1785
mulberry_slice_final,cell_area_um2,4754.22
mulberry_slice_final,core_area_um2,13072.7
mulberry_slice_final,die_area_um2,13599.5
mulberry_slice_final,excepted_endpoints,0
mulberry_slice_final,exceptions,4
mulberry_slice_final,hold_slack_ns,0.010177
mulberry_slice_final,period_ns,1.176
mulberry_slice_final,power_mw,96.2182
mulberry_slice_final,setup_slack_ns,0.022566
mulberry_slice_final,synth_cells,25577
mulberry_slice_final,timed_endpoints,23391
mulberry_slice_final,wire_length_um,283367
