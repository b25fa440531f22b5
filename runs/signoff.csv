name,figure,value
ztf_engine,bench_event_cycles,24
ztf_engine,bench_latency_cycles,88
ztf_engine,cell_area_um2,1.02255e+06
ztf_engine,core_area_um2,3.76376e+06
ztf_engine,die_area_um2,3.88515e+06
ztf_engine,excepted_endpoints,15114
ztf_engine,exceptions,12
ztf_engine,hold_slack_ns,0.030038
ztf_engine,max_delays_ns,47.519
ztf_engine,period_ns,7.519
ztf_engine,power_mw,48.4627
ztf_engine,setup_slack_ns,0.107939
ztf_engine,synth_cells,50862
ztf_engine,timed_endpoints,46395
ztf_engine,wire_length_um,3.86821e+06
ztf_engine_eco,bench_event_cycles,24
ztf_engine_eco,bench_latency_cycles,88
ztf_engine_eco,cell_area_um2,1.02488e+06
ztf_engine_eco,core_area_um2,3.76376e+06
ztf_engine_eco,die_area_um2,3.88515e+06
ztf_engine_eco,excepted_endpoints,15114
ztf_engine_eco,exceptions,12
ztf_engine_eco,hold_slack_ns,0.030458
ztf_engine_eco,max_delays_ns,47.246
ztf_engine_eco,period_ns,7.246
ztf_engine_eco,power_mw,51.0276
ztf_engine_eco,setup_slack_ns,0.033414
ztf_engine_eco,synth_cells,50862
ztf_engine_eco,timed_endpoints,46395
ztf_engine_eco,wire_length_um,3.86928e+06
