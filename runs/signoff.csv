name,figure,value
pcl_engine,bench_cycles,6416
pcl_engine,bench_latency_cycles,49
pcl_engine,bench_packet_mpps,32.51
pcl_engine,cell_area_um2,431216
pcl_engine,core_area_um2,1.33398e+06
pcl_engine,die_area_um2,1.36263e+06
pcl_engine,excepted_endpoints,960
pcl_engine,exceptions,3
pcl_engine,hold_slack_ns,0.074776
pcl_engine,multicycles,1
pcl_engine,period_ns,7.69
pcl_engine,power_mw,18.096
pcl_engine,setup_slack_ns,0.593237
pcl_engine,synth_cells,16641
pcl_engine,timed_endpoints,33036
pcl_engine,wire_length_um,1.84686e+06
stewartia_pcl,bench_cycles,6416
stewartia_pcl,bench_latency_cycles,49
stewartia_pcl,bench_packet_mpps,32.51
stewartia_pcl,cell_area_um2,407084
stewartia_pcl,core_area_um2,6.63086e+06
stewartia_pcl,die_area_um2,6.638e+06
stewartia_pcl,excepted_endpoints,4
stewartia_pcl,exceptions,4
stewartia_pcl,hold_slack_ns,0.040582
stewartia_pcl,max_delays_ns,7.69
stewartia_pcl,period_ns,7.69
stewartia_pcl,power_mw,109.719
stewartia_pcl,setup_slack_ns,0.1379
stewartia_pcl,synth_cells,19711
stewartia_pcl,timed_endpoints,31645
stewartia_pcl,wire_length_um,3.22949e+06
