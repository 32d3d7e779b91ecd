name,figure,value
pdec,bench_block_cycles,2301
pdec,bench_busy_end_ns,39982.8
pdec,bench_busy_start_ns,18820.1
pdec,bench_idle_end_ns,49626.6
pdec,bench_idle_start_ns,40218.6
pdec,bench_pe_count,8
pdec,block_cycles_at_pe_count,3901
pdec,cell_area_um2,16872.5
pdec,core_area_um2,45916.5
pdec,die_area_um2,48212
pdec,excepted_endpoints,1256
pdec,exceptions,10
pdec,hold_slack_ns,0.005613
pdec,max_delays_ns,11.176
pdec,period_ns,1.176
pdec,power_mw,85.4154
pdec,setup_slack_ns,-0.00365
pdec,synth_cells,130011
pdec,timed_endpoints,49806
pdec,wire_length_um,1.22853e+06
