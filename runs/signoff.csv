name,figure,value
ztf_engine,bench_event_cycles,24
ztf_engine,bench_latency_cycles,88
ztf_engine,cell_area_um2,1.02248e+06
ztf_engine,core_area_um2,3.76376e+06
ztf_engine,die_area_um2,3.88515e+06
ztf_engine,excepted_endpoints,15114
ztf_engine,exceptions,12
ztf_engine,hold_slack_ns,0.030038
ztf_engine,max_delays_ns,47.519
ztf_engine,period_ns,7.519
ztf_engine,power_mw,48.4268
ztf_engine,setup_slack_ns,0.107939
ztf_engine,synth_cells,50862
ztf_engine,timed_endpoints,46395
ztf_engine,wire_length_um,3.86816e+06
