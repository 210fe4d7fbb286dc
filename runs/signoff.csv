name,figure,value
salmon_part,bench_detect_latency_cycles,11
salmon_part,bench_samples_per_cycle,4
salmon_part,cell_area_um2,415975
salmon_part,core_area_um2,1.1034e+06
salmon_part,die_area_um2,1.14947e+06
salmon_part,excepted_endpoints,0
salmon_part,exceptions,2
salmon_part,hold_slack_ns,0.098557
salmon_part,period_ns,8.474
salmon_part,power_mw,34.4367
salmon_part,setup_slack_ns,0.448278
salmon_part,synth_cells,20856
salmon_part,timed_endpoints,12468
salmon_part,wire_length_um,1.40857e+06
salmon_top,bench_samples_per_cycle,16
salmon_top,cell_area_um2,309800
salmon_top,core_area_um2,6.6749e+06
salmon_top,die_area_um2,6.75931e+06
salmon_top,excepted_endpoints,336
salmon_top,exceptions,9
salmon_top,hold_slack_ns,0.063437
salmon_top,max_delays_ns,45.422
salmon_top,period_ns,8.474
salmon_top,power_mw,160.523
salmon_top,setup_slack_ns,0.277345
salmon_top,synth_cells,10088
salmon_top,timed_endpoints,10046
salmon_top,wire_length_um,2.19606e+06
