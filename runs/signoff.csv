name,figure,value
context_partition,bench_context_miss_interval_cycles,18.79
context_partition,bench_context_miss_interval_four_ports_cycles,18.68
context_partition,bench_context_miss_interval_one_port_cycles,18.79
context_partition,bench_context_miss_single_fetch_interval_cycles,18.52
context_partition,bench_hit_latency_cycles,13
context_partition,bench_hit_lookups_per_cycle,3.045
context_partition,bench_merge_lookups_per_cycle,1.587
context_partition,bench_miss_table_entries_in_use,18
context_partition,cell_area_um2,12032.5
context_partition,core_area_um2,37464.8
context_partition,die_area_um2,38404.4
context_partition,excepted_endpoints,8
context_partition,exceptions,6
context_partition,hold_slack_ns,-0.003246
context_partition,max_delays_ns,1
context_partition,period_ns,1
context_partition,power_mw,99.4884
context_partition,setup_slack_ns,-0.02276
context_partition,synth_cells,60642
context_partition,timed_endpoints,64644
context_partition,wire_length_um,694109
iotlb_slice,bench_context_miss_interval_cycles,18.79
iotlb_slice,bench_context_miss_interval_four_ports_cycles,18.68
iotlb_slice,bench_context_miss_interval_one_port_cycles,18.79
iotlb_slice,bench_context_miss_single_fetch_interval_cycles,18.52
iotlb_slice,bench_hit_latency_cycles,13
iotlb_slice,bench_hit_lookups_per_cycle,3.045
iotlb_slice,bench_merge_lookups_per_cycle,1.587
iotlb_slice,bench_miss_table_entries_in_use,18
iotlb_slice,cell_area_um2,3903.39
iotlb_slice,core_area_um2,17087.8
iotlb_slice,die_area_um2,17619.9
iotlb_slice,excepted_endpoints,8
iotlb_slice,exceptions,6
iotlb_slice,hold_slack_ns,0.003692
iotlb_slice,max_delays_ns,1
iotlb_slice,period_ns,1
iotlb_slice,power_mw,37.5658
iotlb_slice,setup_slack_ns,0.000593
iotlb_slice,synth_cells,21971
iotlb_slice,timed_endpoints,20598
iotlb_slice,wire_length_um,297972
