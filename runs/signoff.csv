name,figure,value
sagebrush_gw,bench_cycles,31753
sagebrush_gw,bench_throughput_permille,822
sagebrush_gw,cell_area_um2,20104.6
sagebrush_gw,core_area_um2,53903.7
sagebrush_gw,die_area_um2,55985.9
sagebrush_gw,excepted_endpoints,4320
sagebrush_gw,exceptions,38
sagebrush_gw,hold_slack_ns,-0.01206
sagebrush_gw,max_delays_ns,16.0667
sagebrush_gw,period_ns,1
sagebrush_gw,power_mw,268.859
sagebrush_gw,setup_slack_ns,-0.040021
sagebrush_gw,synth_cells,124667
sagebrush_gw,timed_endpoints,89360
sagebrush_gw,wire_length_um,1.4501e+06
