name,figure,value
ldpc_slice,bench_cycles_per_position,279
ldpc_slice,bench_ports,1
ldpc_slice,cell_area_um2,17980.6
ldpc_slice,core_area_um2,51784.7
ldpc_slice,die_area_um2,52800.2
ldpc_slice,excepted_endpoints,3262
ldpc_slice,exceptions,10
ldpc_slice,hold_slack_ns,0.006998
ldpc_slice,max_delays_ns,0.889
ldpc_slice,period_ns,0.889
ldpc_slice,port_cycles_per_position,279
ldpc_slice,power_mw,239.737
ldpc_slice,setup_slack_ns,0.010649
ldpc_slice,synth_cells,95275
ldpc_slice,timed_endpoints,99043
ldpc_slice,wire_length_um,1.26072e+06
ldpc_slice_revb,bench_cycles_per_position,279
ldpc_slice_revb,bench_ports,1
ldpc_slice_revb,cell_area_um2,18000.4
ldpc_slice_revb,core_area_um2,51784.7
ldpc_slice_revb,die_area_um2,52800.2
ldpc_slice_revb,eco_cells_pct,0.256101
ldpc_slice_revb,excepted_endpoints,3262
ldpc_slice_revb,exceptions,10
ldpc_slice_revb,hold_slack_ns,0.008558
ldpc_slice_revb,max_delays_ns,0.889
ldpc_slice_revb,period_ns,0.889
ldpc_slice_revb,port_cycles_per_position,279
ldpc_slice_revb,power_mw,239.714
ldpc_slice_revb,setup_slack_ns,0.010335
ldpc_slice_revb,synth_cells,95275
ldpc_slice_revb,timed_endpoints,99075
ldpc_slice_revb,wire_length_um,1.2694e+06
