name,figure,value
sagebrush_gw,bench_cycles,31753
sagebrush_gw,bench_throughput_permille,822
sagebrush_gw,cell_area_um2,18906.6
sagebrush_gw,core_area_um2,52662
sagebrush_gw,die_area_um2,54720.4
sagebrush_gw,synth_cells,123033
