name,figure,value
fec_rx,bench_beats_per_cycle,1
fec_rx,bench_flit_latency_cycles,40
fec_rx,cell_area_um2,10650.9
fec_rx,core_area_um2,38817.8
fec_rx,die_area_um2,40646.7
fec_rx,excepted_endpoints,7334
fec_rx,exceptions,12
fec_rx,hold_slack_ns,0.007789
fec_rx,max_delays_ns,27.3255
fec_rx,period_ns,0.9302
fec_rx,power_mw,78.6375
fec_rx,setup_slack_ns,0.097683
fec_rx,synth_cells,47178
fec_rx,timed_endpoints,64748
fec_rx,wire_length_um,454065
fec_rx_b,bench_beats_per_cycle,1
fec_rx_b,bench_flit_latency_cycles,40
fec_rx_b,cell_area_um2,10650.9
fec_rx_b,core_area_um2,38817.8
fec_rx_b,die_area_um2,40646.7
fec_rx_b,excepted_endpoints,7334
fec_rx_b,exceptions,12
fec_rx_b,hold_slack_ns,0.007789
fec_rx_b,max_delays_ns,27.2323
fec_rx_b,period_ns,0.8929
fec_rx_b,power_mw,80.7535
fec_rx_b,setup_slack_ns,0.061383
fec_rx_b,synth_cells,47178
fec_rx_b,timed_endpoints,64748
fec_rx_b,wire_length_um,454065
fec_rx_c,bench_beats_per_cycle,1
fec_rx_c,bench_flit_latency_cycles,40
fec_rx_c,cell_area_um2,10650.9
fec_rx_c,core_area_um2,38817.8
fec_rx_c,die_area_um2,40646.7
fec_rx_c,excepted_endpoints,7334
fec_rx_c,exceptions,12
fec_rx_c,hold_slack_ns,0.007789
fec_rx_c,max_delays_ns,27.0832
fec_rx_c,period_ns,0.8333
fec_rx_c,power_mw,84.572
fec_rx_c,setup_slack_ns,0.009806
fec_rx_c,synth_cells,47178
fec_rx_c,timed_endpoints,64748
fec_rx_c,wire_length_um,454065
fec_rx_compact,bench_beats_per_cycle,1
fec_rx_compact,bench_flit_latency_cycles,40
fec_rx_compact,cell_area_um2,10239.8
fec_rx_compact,core_area_um2,29785.2
fec_rx_compact,die_area_um2,31390.2
fec_rx_compact,excepted_endpoints,7334
fec_rx_compact,exceptions,12
fec_rx_compact,hold_slack_ns,0.009775
fec_rx_compact,max_delays_ns,27.2323
fec_rx_compact,period_ns,0.8929
fec_rx_compact,power_mw,80.8676
fec_rx_compact,setup_slack_ns,0.060794
fec_rx_compact,synth_cells,47178
fec_rx_compact,timed_endpoints,64748
fec_rx_compact,wire_length_um,450470
fec_rx_compact_m,bench_beats_per_cycle,1
fec_rx_compact_m,bench_flit_latency_cycles,40
fec_rx_compact_m,cell_area_um2,10318.9
fec_rx_compact_m,core_area_um2,29785.2
fec_rx_compact_m,die_area_um2,31390.2
fec_rx_compact_m,excepted_endpoints,7334
fec_rx_compact_m,exceptions,12
fec_rx_compact_m,hold_slack_ns,0.009135
fec_rx_compact_m,max_delays_ns,27.2323
fec_rx_compact_m,period_ns,0.8929
fec_rx_compact_m,power_mw,80.6154
fec_rx_compact_m,setup_slack_ns,0.02186
fec_rx_compact_m,synth_cells,47143
fec_rx_compact_m,timed_endpoints,64748
fec_rx_compact_m,wire_length_um,452234
fec_rx_compact_s,bench_beats_per_cycle,1
fec_rx_compact_s,bench_flit_latency_cycles,40
fec_rx_compact_s,cell_area_um2,10318.9
fec_rx_compact_s,core_area_um2,29785.2
fec_rx_compact_s,die_area_um2,31390.2
fec_rx_compact_s,excepted_endpoints,7334
fec_rx_compact_s,exceptions,12
fec_rx_compact_s,hold_slack_ns,0.009135
fec_rx_compact_s,max_delays_ns,27.2323
fec_rx_compact_s,period_ns,0.8929
fec_rx_compact_s,power_mw,80.613
fec_rx_compact_s,setup_slack_ns,0.022166
fec_rx_compact_s,synth_cells,47178
fec_rx_compact_s,timed_endpoints,64748
fec_rx_compact_s,wire_length_um,450758
fec_rx_d,bench_beats_per_cycle,1
fec_rx_d,bench_flit_latency_cycles,40
fec_rx_d,cell_area_um2,10679.6
fec_rx_d,core_area_um2,38817.8
fec_rx_d,die_area_um2,40646.7
fec_rx_d,excepted_endpoints,7474
fec_rx_d,exceptions,12
fec_rx_d,hold_slack_ns,0.007805
fec_rx_d,max_delays_ns,27.0832
fec_rx_d,period_ns,0.8333
fec_rx_d,power_mw,84.6187
fec_rx_d,setup_slack_ns,0.009811
fec_rx_d,synth_cells,48471
fec_rx_d,timed_endpoints,64888
fec_rx_d,wire_length_um,456940
fec_rx_e,bench_beats_per_cycle,1
fec_rx_e,bench_flit_latency_cycles,40
fec_rx_e,cell_area_um2,10623.1
fec_rx_e,core_area_um2,38817.8
fec_rx_e,die_area_um2,40646.7
fec_rx_e,excepted_endpoints,7334
fec_rx_e,exceptions,12
fec_rx_e,hold_slack_ns,0.007829
fec_rx_e,max_delays_ns,27.2323
fec_rx_e,period_ns,0.8929
fec_rx_e,power_mw,80.5022
fec_rx_e,setup_slack_ns,0.012193
fec_rx_e,synth_cells,47178
fec_rx_e,timed_endpoints,64748
fec_rx_e,wire_length_um,454435
fec_rx_merged,bench_beats_per_cycle,1
fec_rx_merged,bench_flit_latency_cycles,40
fec_rx_merged,cell_area_um2,10364.3
fec_rx_merged,core_area_um2,37623.4
fec_rx_merged,die_area_um2,39424.3
fec_rx_merged,excepted_endpoints,7334
fec_rx_merged,exceptions,12
fec_rx_merged,hold_slack_ns,0.008674
fec_rx_merged,max_delays_ns,27.2323
fec_rx_merged,period_ns,0.8929
fec_rx_merged,power_mw,65.334
fec_rx_merged,setup_slack_ns,0.041125
fec_rx_merged,synth_cells,47848
fec_rx_merged,timed_endpoints,64426
fec_rx_merged,wire_length_um,482878
