name,figure,value
subchannel,bench_corrected_pair_cycles,16
subchannel,bench_decoders,1
subchannel,bench_miss_corrected_pair_cycles,45.1
subchannel,bench_miss_subchannel_gbps,3.84
subchannel,bench_read_latency_cycles,5
subchannel,bench_subchannel_gbps,32
subchannel,cell_area_um2,8295.85
subchannel,core_area_um2,13882.7
subchannel,die_area_um2,13882.7
subchannel,excepted_endpoints,24
subchannel,exceptions,5
subchannel,hold_slack_ns,0.005252
subchannel,max_delays_ns,0.1
subchannel,period_ns,1
subchannel,power_mw,20.4684
subchannel,setup_slack_ns,0.031201
subchannel,synth_cells,38064
subchannel,timed_endpoints,62793
subchannel,wire_length_um,403698
