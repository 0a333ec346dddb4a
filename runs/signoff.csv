name,figure,value
sagebrush_gw,bench_cycles,31753
sagebrush_gw,bench_throughput_permille,822
sagebrush_gw,cell_area_um2,19980
sagebrush_gw,core_area_um2,53903.7
sagebrush_gw,die_area_um2,55985.9
sagebrush_gw,excepted_endpoints,4320
sagebrush_gw,exceptions,38
sagebrush_gw,hold_slack_ns,-0.011766
sagebrush_gw,max_delays_ns,16.0667
sagebrush_gw,period_ns,1
sagebrush_gw,power_mw,268.661
sagebrush_gw,setup_slack_ns,-0.026813
sagebrush_gw,synth_cells,125201
sagebrush_gw,timed_endpoints,89360
sagebrush_gw,wire_length_um,1.42589e+06
