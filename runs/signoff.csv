name,figure,value
malanga_tof,bench_idle_end_ns,83340.1
malanga_tof,bench_idle_start_ns,49303.3
malanga_tof,bench_latency_cycles,12
malanga_tof,bench_load_end_ns,88127
malanga_tof,bench_load_start_ns,54087
malanga_tof,bench_one_link_end_ns,84680.9
malanga_tof,bench_one_link_start_ns,49487.3
malanga_tof,bench_throughput_meps,117.509
malanga_tof,cell_area_um2,925217
malanga_tof,core_area_um2,4.82747e+06
malanga_tof,die_area_um2,4.89755e+06
malanga_tof,excepted_endpoints,1270
malanga_tof,exceptions,25
malanga_tof,hold_slack_ns,0.020327
malanga_tof,max_delays_ns,8.51
malanga_tof,period_ns,8.51
malanga_tof,power_mw,47.6695
malanga_tof,setup_slack_ns,0.152595
malanga_tof,synth_cells,43564
malanga_tof,timed_endpoints,54270
malanga_tof,wire_length_um,4.5572e+06
