name,figure,value
sagebrush_gw,bench_cycles,31753
sagebrush_gw,bench_throughput_permille,809
sagebrush_gw,cell_area_um2,20540.6
sagebrush_gw,core_area_um2,53903.7
sagebrush_gw,die_area_um2,55985.9
sagebrush_gw,excepted_endpoints,4480
sagebrush_gw,exceptions,38
sagebrush_gw,hold_slack_ns,0.002695
sagebrush_gw,max_delays_ns,16.0667
sagebrush_gw,period_ns,1
sagebrush_gw,power_mw,276.143
sagebrush_gw,setup_slack_ns,9.4e-05
sagebrush_gw,synth_cells,127151
sagebrush_gw,timed_endpoints,90432
sagebrush_gw,wire_length_um,1.4731e+06
