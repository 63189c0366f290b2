name,figure,value
sorachi_ecc,bench_corrected_pair_cycles,16
sorachi_ecc,bench_decoders,1
sorachi_ecc,bench_miss_corrected_pair_cycles,45.1
sorachi_ecc,bench_miss_subchannel_gbps,3.84
sorachi_ecc,bench_read_latency_cycles,5
sorachi_ecc,bench_subchannel_gbps,32
sorachi_ecc,cell_area_um2,8491.3
sorachi_ecc,core_area_um2,176502
sorachi_ecc,corrected_cycles_times_decoders,16
sorachi_ecc,die_area_um2,177115
sorachi_ecc,excepted_endpoints,96
sorachi_ecc,exceptions,10
sorachi_ecc,hold_slack_ns,0.008468
sorachi_ecc,max_delays_ns,0.6
sorachi_ecc,period_ns,1
sorachi_ecc,power_mw,242.499
sorachi_ecc,setup_slack_ns,0.020227
sorachi_ecc,synth_cells,29220
sorachi_ecc,timed_endpoints,66466
sorachi_ecc,wire_length_um,1.32128e+06
subchannel,bench_corrected_pair_cycles,16
subchannel,bench_decoders,1
subchannel,bench_miss_corrected_pair_cycles,45.1
subchannel,bench_miss_subchannel_gbps,3.84
subchannel,bench_read_latency_cycles,5
subchannel,bench_subchannel_gbps,32
subchannel,cell_area_um2,8315.83
subchannel,core_area_um2,13882.7
subchannel,die_area_um2,13882.7
subchannel,excepted_endpoints,24
subchannel,exceptions,5
subchannel,hold_slack_ns,0.004917
subchannel,max_delays_ns,0.1
subchannel,period_ns,1
subchannel,power_mw,20.5254
subchannel,setup_slack_ns,0.029874
subchannel,synth_cells,38064
subchannel,timed_endpoints,62793
subchannel,wire_length_um,404543
