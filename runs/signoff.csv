name,figure,value
gce,bench_latency_cycles,18
gce,bench_pixels_per_cycle,1
gce,cell_area_um2,6508.26
gce,core_area_um2,15827.8
gce,die_area_um2,16391.6
gce,excepted_endpoints,1076
gce,exceptions,16
gce,hold_slack_ns,0.009396
gce,max_delays_ns,0.909
gce,period_ns,0.909
gce,pixel_rate_gpix_s,1.10011
gce,power_mw,25.7705
gce,setup_slack_ns,0.040845
gce,synth_cells,44766
gce,timed_endpoints,28172
gce,wire_length_um,229359
gce_eco,bench_latency_cycles,18
gce_eco,bench_pixels_per_cycle,1
gce_eco,cell_area_um2,6588.24
gce_eco,core_area_um2,15827.8
gce_eco,die_area_um2,16391.6
gce_eco,excepted_endpoints,1076
gce_eco,exceptions,16
gce_eco,hold_slack_ns,0.006052
gce_eco,max_delays_ns,0.909
gce_eco,period_ns,0.909
gce_eco,pixel_rate_gpix_s,1.10011
gce_eco,power_mw,25.9755
gce_eco,setup_slack_ns,0.025302
gce_eco,synth_cells,43248
gce_eco,timed_endpoints,27790
gce_eco,wire_length_um,241089
