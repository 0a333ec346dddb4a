name,figure,value
sagebrush_gw,bench_cycles,31753
sagebrush_gw,bench_throughput_permille,822
sagebrush_gw,cell_area_um2,20063.4
sagebrush_gw,core_area_um2,52662
sagebrush_gw,die_area_um2,54720.4
sagebrush_gw,excepted_endpoints,3808
sagebrush_gw,exceptions,38
sagebrush_gw,hold_slack_ns,-0.121113
sagebrush_gw,max_delays_ns,16.0667
sagebrush_gw,period_ns,1
sagebrush_gw,power_mw,273.4
sagebrush_gw,setup_slack_ns,-1.19769
sagebrush_gw,synth_cells,123078
sagebrush_gw,timed_endpoints,85112
sagebrush_gw,wire_length_um,1.86039e+06
