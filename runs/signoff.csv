name,figure,value
fde_engine,bench_loop_cycles,252
fde_engine,bench_samples_per_32_cycles,48
fde_engine,cell_area_um2,13865.8
fde_engine,core_area_um2,29393.4
fde_engine,die_area_um2,31525.6
fde_engine,excepted_endpoints,134
fde_engine,exceptions,20
fde_engine,hold_slack_ns,0.008268
fde_engine,max_delays_ns,0.3
fde_engine,period_ns,1
fde_engine,power_mw,154.659
fde_engine,setup_slack_ns,0.030714
fde_engine,synth_cells,78511
fde_engine,timed_endpoints,106612
fde_engine,wire_length_um,407747
fde_engine_1100,bench_loop_cycles,252
fde_engine_1100,bench_samples_per_32_cycles,48
fde_engine_1100,cell_area_um2,13885
fde_engine_1100,core_area_um2,29393.4
fde_engine_1100,die_area_um2,31525.6
fde_engine_1100,energy_pj_per_cycle,153.61
fde_engine_1100,excepted_endpoints,134
fde_engine_1100,exceptions,20
fde_engine_1100,hold_slack_ns,0.008683
fde_engine_1100,max_delays_ns,0.3
fde_engine_1100,period_ns,0.909
fde_engine_1100,power_mw,168.988
fde_engine_1100,samples_per_ns,1.65017
fde_engine_1100,setup_slack_ns,0.024792
fde_engine_1100,synth_cells,79194
fde_engine_1100,timed_endpoints,106612
fde_engine_1100,wire_length_um,408147
fde_engine_1100_c65,bench_loop_cycles,252
fde_engine_1100_c65,bench_samples_per_32_cycles,48
fde_engine_1100_c65,cell_area_um2,13806.9
fde_engine_1100_c65,core_area_um2,25474.8
fde_engine_1100_c65,die_area_um2,27462.3
fde_engine_1100_c65,energy_pj_per_cycle,152.967
fde_engine_1100_c65,excepted_endpoints,134
fde_engine_1100_c65,exceptions,20
fde_engine_1100_c65,hold_slack_ns,0.009359
fde_engine_1100_c65,max_delays_ns,0.3
fde_engine_1100_c65,period_ns,0.909
fde_engine_1100_c65,power_mw,168.28
fde_engine_1100_c65,samples_per_ns,1.65017
fde_engine_1100_c65,setup_slack_ns,0.023154
fde_engine_1100_c65,synth_cells,79041
fde_engine_1100_c65,timed_endpoints,106612
fde_engine_1100_c65,wire_length_um,388575
fde_engine_1_3_1,bench_loop_cycles,252
fde_engine_1_3_1,bench_samples_per_32_cycles,48
fde_engine_1_3_1,cell_area_um2,13813.3
fde_engine_1_3_1,core_area_um2,29393.4
fde_engine_1_3_1,die_area_um2,31525.6
fde_engine_1_3_1,excepted_endpoints,134
fde_engine_1_3_1,exceptions,20
fde_engine_1_3_1,hold_slack_ns,0.008616
fde_engine_1_3_1,max_delays_ns,0.3
fde_engine_1_3_1,period_ns,1
fde_engine_1_3_1,power_mw,153.595
fde_engine_1_3_1,setup_slack_ns,0.02894
fde_engine_1_3_1,synth_cells,78537
fde_engine_1_3_1,timed_endpoints,106603
fde_engine_1_3_1,wire_length_um,424503
