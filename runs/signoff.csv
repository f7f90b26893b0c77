name,figure,value
iotlb_slice,bench_context_miss_interval_cycles,19.87
iotlb_slice,bench_hit_latency_cycles,13
iotlb_slice,bench_hit_lookups_per_cycle,3.025
iotlb_slice,bench_merge_lookups_per_cycle,1.633
iotlb_slice,bench_miss_table_entries_in_use,17
iotlb_slice,cell_area_um2,4074.07
iotlb_slice,core_area_um2,17087.8
iotlb_slice,die_area_um2,17619.9
iotlb_slice,excepted_endpoints,8
iotlb_slice,exceptions,6
iotlb_slice,hold_slack_ns,-0.025919
iotlb_slice,max_delays_ns,1
iotlb_slice,period_ns,1
iotlb_slice,power_mw,37.3151
iotlb_slice,setup_slack_ns,-0.034175
iotlb_slice,synth_cells,21978
iotlb_slice,timed_endpoints,20598
iotlb_slice,wire_length_um,293900
