name,figure,value
tess_expander,bench_first_batch_cycles,24
tess_expander,bench_power_end_ns,6722.2
tess_expander,bench_power_start_ns,2609.7
tess_expander,bench_quad16_cycles,48
tess_expander,bench_quad16_gen_cycles,37
tess_expander,bench_small_patch_cycles,5.78
tess_expander,cell_area_um2,14416.8
tess_expander,core_area_um2,34771.2
tess_expander,die_area_um2,36447.8
tess_expander,excepted_endpoints,1004
tess_expander,exceptions,18
tess_expander,hold_slack_ns,0.013309
tess_expander,max_delays_ns,0.889
tess_expander,period_ns,0.889
tess_expander,power_mw,39.994
tess_expander,setup_slack_ns,0.025107
tess_expander,synth_cells,86765
tess_expander,timed_endpoints,139556
tess_expander,wire_length_um,706547
