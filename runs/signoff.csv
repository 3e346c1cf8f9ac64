name,figure,value
adm_slice,bench_cycles,5030
adm_slice,bench_decisions_per_cycle,8
adm_slice,bench_egress_busy_ppm,625
adm_slice,bench_latency_cycles,9
adm_slice,bench_latency_min_cycles,9
adm_slice,cell_area_um2,10023.2
adm_slice,core_area_um2,23561.3
adm_slice,die_area_um2,24270.5
adm_slice,excepted_endpoints,0
adm_slice,exceptions,2
adm_slice,hold_slack_ns,0.006068
adm_slice,period_ns,1.25
adm_slice,power_mw,68.5703
adm_slice,setup_slack_ns,0.000631
adm_slice,synth_cells,69396
adm_slice,timed_endpoints,29584
adm_slice,wire_length_um,608658
adm_top,bench_cycles,5030
adm_top,bench_decisions_per_cycle,8
adm_top,bench_egress_busy_ppm,625
adm_top,bench_latency_cycles,9
adm_top,bench_latency_min_cycles,9
adm_top,cell_area_um2,5118.73
adm_top,core_area_um2,289163
adm_top,die_area_um2,291847
adm_top,excepted_endpoints,733
adm_top,exceptions,20
adm_top,hold_slack_ns,0.010187
adm_top,max_delays_ns,16.25
adm_top,period_ns,1.25
adm_top,power_mw,556.684
adm_top,setup_slack_ns,0.013771
adm_top,synth_cells,21650
adm_top,timed_endpoints,20983
adm_top,wire_length_um,1.45988e+06
