name,figure,value
maitland_gpe,bench_latency_cycles,16
maitland_gpe,bench_throughput_msps,390.02
maitland_gpe,cell_area_um2,1.00042e+06
maitland_gpe,core_area_um2,2.56612e+06
maitland_gpe,die_area_um2,2.64095e+06
maitland_gpe,excepted_endpoints,320
maitland_gpe,exceptions,8
maitland_gpe,hold_slack_ns,0.103352
maitland_gpe,max_delays_ns,7.692
maitland_gpe,period_ns,7.692
maitland_gpe,power_mw,20.2519
maitland_gpe,setup_slack_ns,0.429634
maitland_gpe,synth_cells,37649
maitland_gpe,timed_endpoints,54001
maitland_gpe,wire_length_um,4.02812e+06
maitland_gpe64,bench_latency_cycles,16
maitland_gpe64,bench_throughput_msps,390.02
maitland_gpe64,cell_area_um2,1.03739e+06
maitland_gpe64,core_area_um2,3.37503e+06
maitland_gpe64,die_area_um2,3.46076e+06
maitland_gpe64,excepted_endpoints,322
maitland_gpe64,exceptions,8
maitland_gpe64,hold_slack_ns,0.100123
maitland_gpe64,max_delays_ns,7.692
maitland_gpe64,period_ns,7.692
maitland_gpe64,power_mw,21.1679
maitland_gpe64,setup_slack_ns,0.32622
maitland_gpe64,synth_cells,38382
maitland_gpe64,timed_endpoints,55514
maitland_gpe64,wire_length_um,5.09638e+06
maitland_gpe_clip,bench_latency_cycles,16
maitland_gpe_clip,bench_throughput_msps,390.02
maitland_gpe_clip,cell_area_um2,997878
maitland_gpe_clip,core_area_um2,2.56612e+06
maitland_gpe_clip,die_area_um2,2.64095e+06
maitland_gpe_clip,excepted_endpoints,318
maitland_gpe_clip,exceptions,8
maitland_gpe_clip,hold_slack_ns,0.093506
maitland_gpe_clip,max_delays_ns,7.692
maitland_gpe_clip,period_ns,7.692
maitland_gpe_clip,power_mw,20.8626
maitland_gpe_clip,setup_slack_ns,0.240409
maitland_gpe_clip,synth_cells,38730
maitland_gpe_clip,timed_endpoints,55287
maitland_gpe_clip,wire_length_um,3.98391e+06
maitland_gpe_first_peak,bench_latency_cycles,16
maitland_gpe_first_peak,bench_throughput_msps,360.01
maitland_gpe_first_peak,cell_area_um2,1.02497e+06
maitland_gpe_first_peak,core_area_um2,2.56612e+06
maitland_gpe_first_peak,die_area_um2,2.64095e+06
maitland_gpe_first_peak,excepted_endpoints,318
maitland_gpe_first_peak,exceptions,8
maitland_gpe_first_peak,hold_slack_ns,0.072121
maitland_gpe_first_peak,max_delays_ns,8.333
maitland_gpe_first_peak,period_ns,8.333
maitland_gpe_first_peak,power_mw,22.4575
maitland_gpe_first_peak,setup_slack_ns,0.153038
maitland_gpe_first_peak,synth_cells,37743
maitland_gpe_first_peak,timed_endpoints,58257
maitland_gpe_first_peak,wire_length_um,4.42068e+06
