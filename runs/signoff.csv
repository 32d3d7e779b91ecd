name,figure,value
pdec,bench_block_cycles,3002
pdec,bench_busy_end_ns,46577.8
pdec,bench_busy_start_ns,18820.1
pdec,bench_idle_end_ns,56221.6
pdec,bench_idle_start_ns,46813.6
pdec,bench_pe_count,4
pdec,block_cycles_at_pe_count,3802
pdec,cell_area_um2,17193.7
pdec,core_area_um2,44789.8
pdec,die_area_um2,47057.2
pdec,excepted_endpoints,1260
pdec,exceptions,10
pdec,hold_slack_ns,0.005274
pdec,max_delays_ns,11.176
pdec,period_ns,1.176
pdec,power_mw,82.4197
pdec,setup_slack_ns,0.018805
pdec,synth_cells,124872
pdec,timed_endpoints,58268
pdec,wire_length_um,1.15284e+06
