name,figure,value
pdec,bench_block_cycles,2997
pdec,bench_busy_end_ns,46530.8
pdec,bench_busy_start_ns,18820.1
pdec,bench_idle_end_ns,56174.6
pdec,bench_idle_start_ns,46766.6
pdec,bench_pe_count,4
pdec,block_cycles_at_pe_count,3797
pdec,cell_area_um2,15724.3
pdec,core_area_um2,43125.9
pdec,die_area_um2,45351.4
pdec,excepted_endpoints,1260
pdec,exceptions,10
pdec,hold_slack_ns,0.005901
pdec,max_delays_ns,11.176
pdec,period_ns,1.176
pdec,power_mw,82.1504
pdec,setup_slack_ns,0.005066
pdec,synth_cells,118960
pdec,timed_endpoints,49672
pdec,wire_length_um,1.10761e+06
