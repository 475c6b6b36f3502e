name,figure,value
fec_rx,bench_beats_per_cycle,1
fec_rx,bench_flit_latency_cycles,40
fec_rx,cell_area_um2,10600.1
fec_rx,core_area_um2,38817.8
fec_rx,die_area_um2,40646.7
fec_rx,excepted_endpoints,7334
fec_rx,exceptions,12
fec_rx,hold_slack_ns,0.008912
fec_rx,max_delays_ns,27.3255
fec_rx,period_ns,0.9302
fec_rx,power_mw,78.848
fec_rx,setup_slack_ns,0.056851
fec_rx,synth_cells,47949
fec_rx,timed_endpoints,64748
fec_rx,wire_length_um,468031
