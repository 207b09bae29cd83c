name,figure,value
koala_bank,bench_hit_counters_per_kcycle,1000
koala_bank,bench_hit_latency_cycles,10
koala_bank,cell_area_um2,6776.11
koala_bank,core_area_um2,21607.6
koala_bank,die_area_um2,22247.9
koala_bank,excepted_endpoints,0
koala_bank,exceptions,2
koala_bank,hold_slack_ns,0.003941
koala_bank,period_ns,1.111
koala_bank,power_mw,48.828
koala_bank,setup_slack_ns,0.012246
koala_bank,synth_cells,48110
koala_bank,timed_endpoints,25742
koala_bank,wire_length_um,441802
koala_mac,bench_hit_counters_per_kcycle,1000
koala_mac,bench_hit_latency_cycles,10
koala_mac,cell_area_um2,3190.13
koala_mac,core_area_um2,5511.24
koala_mac,die_area_um2,5912.48
koala_mac,excepted_endpoints,0
koala_mac,exceptions,2
koala_mac,hold_slack_ns,0.002153
koala_mac,period_ns,1.111
koala_mac,power_mw,0.942718
koala_mac,setup_slack_ns,0.07079
koala_mac,synth_cells,20946
koala_mac,timed_endpoints,7730
koala_mac,wire_length_um,144267
koala_mie,bench_hit_counters_per_kcycle,1000
koala_mie,bench_hit_latency_cycles,10
koala_mie,cell_area_um2,11029.2
koala_mie,core_area_um2,156151
koala_mie,die_area_um2,157880
koala_mie,excepted_endpoints,8
koala_mie,exceptions,5
koala_mie,hold_slack_ns,0.000568
koala_mie,max_delays_ns,0.555
koala_mie,period_ns,1.111
koala_mie,power_mw,210.157
koala_mie,setup_slack_ns,0.010288
koala_mie,synth_cells,53607
koala_mie,timed_endpoints,43013
koala_mie,wire_length_um,1.41228e+06
