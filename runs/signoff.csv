name,figure,value
aclr_sem,bench_bin_to_write_cycles,8
aclr_sem,bench_cycles_per_bin,1
aclr_sem,bench_mapper_cycles_per_point,3
aclr_sem,cell_area_um2,605038
aclr_sem,core_area_um2,8.22726e+06
aclr_sem,die_area_um2,8.3496e+06
aclr_sem,excepted_endpoints,6116
aclr_sem,exceptions,14
aclr_sem,hold_slack_ns,0.099401
aclr_sem,max_delays_ns,62.5
aclr_sem,period_ns,13.333
aclr_sem,power_mw,97.1047
aclr_sem,setup_slack_ns,1.07387
aclr_sem,synth_cells,41118
aclr_sem,timed_endpoints,51000
aclr_sem,wire_length_um,2.71417e+06
aclr_sem_75mhz,bench_bin_to_write_cycles,8
aclr_sem_75mhz,bench_cycles_per_bin,1
aclr_sem_75mhz,bench_mapper_cycles_per_point,3
aclr_sem_75mhz,cell_area_um2,632826
aclr_sem_75mhz,core_area_um2,8.22726e+06
aclr_sem_75mhz,die_area_um2,8.3496e+06
aclr_sem_75mhz,excepted_endpoints,6170
aclr_sem_75mhz,exceptions,14
aclr_sem_75mhz,hold_slack_ns,0.087758
aclr_sem_75mhz,max_delays_ns,62.5
aclr_sem_75mhz,period_ns,13.333
aclr_sem_75mhz,power_mw,97.7821
aclr_sem_75mhz,setup_slack_ns,1.46269
aclr_sem_75mhz,synth_cells,45306
aclr_sem_75mhz,timed_endpoints,45934
aclr_sem_75mhz,wire_length_um,2.82237e+06
aclr_sem_75mhz_revb,bench_bin_to_write_cycles,8
aclr_sem_75mhz_revb,bench_cycles_per_bin,1
aclr_sem_75mhz_revb,bench_mapper_cycles_per_point,3
aclr_sem_75mhz_revb,cell_area_um2,630034
aclr_sem_75mhz_revb,core_area_um2,7.56018e+06
aclr_sem_75mhz_revb,die_area_um2,7.67634e+06
aclr_sem_75mhz_revb,excepted_endpoints,6170
aclr_sem_75mhz_revb,exceptions,14
aclr_sem_75mhz_revb,hold_slack_ns,0.066404
aclr_sem_75mhz_revb,max_delays_ns,62.5
aclr_sem_75mhz_revb,period_ns,13.333
aclr_sem_75mhz_revb,power_mw,98.8537
aclr_sem_75mhz_revb,setup_slack_ns,1.41047
aclr_sem_75mhz_revb,synth_cells,45306
aclr_sem_75mhz_revb,timed_endpoints,45932
aclr_sem_75mhz_revb,wire_length_um,2.76367e+06
aclr_sem_83mhz,bench_bin_to_write_cycles,8
aclr_sem_83mhz,bench_cycles_per_bin,1
aclr_sem_83mhz,bench_mapper_cycles_per_point,3
aclr_sem_83mhz,cell_area_um2,629364
aclr_sem_83mhz,core_area_um2,8.22726e+06
aclr_sem_83mhz,die_area_um2,8.3496e+06
aclr_sem_83mhz,excepted_endpoints,6174
aclr_sem_83mhz,exceptions,14
aclr_sem_83mhz,hold_slack_ns,0.092898
aclr_sem_83mhz,max_delays_ns,61.2
aclr_sem_83mhz,period_ns,12
aclr_sem_83mhz,power_mw,103.14
aclr_sem_83mhz,setup_slack_ns,1.28864
aclr_sem_83mhz,synth_cells,45349
aclr_sem_83mhz,timed_endpoints,45920
aclr_sem_83mhz,wire_length_um,2.79572e+06
aclr_sem_83mhz_revb,bench_bin_to_write_cycles,8
aclr_sem_83mhz_revb,bench_cycles_per_bin,1
aclr_sem_83mhz_revb,bench_mapper_cycles_per_point,3
aclr_sem_83mhz_revb,cell_area_um2,623145
aclr_sem_83mhz_revb,core_area_um2,7.56018e+06
aclr_sem_83mhz_revb,die_area_um2,7.67634e+06
aclr_sem_83mhz_revb,excepted_endpoints,6170
aclr_sem_83mhz_revb,exceptions,14
aclr_sem_83mhz_revb,hold_slack_ns,0.095777
aclr_sem_83mhz_revb,max_delays_ns,61.2
aclr_sem_83mhz_revb,period_ns,12
aclr_sem_83mhz_revb,power_mw,102.984
aclr_sem_83mhz_revb,setup_slack_ns,0.698868
aclr_sem_83mhz_revb,synth_cells,45349
aclr_sem_83mhz_revb,timed_endpoints,45918
aclr_sem_83mhz_revb,wire_length_um,2.71672e+06
aclr_sem_eco,bench_bin_to_write_cycles,8
aclr_sem_eco,bench_cycles_per_bin,1
aclr_sem_eco,bench_mapper_cycles_per_point,3
aclr_sem_eco,cell_area_um2,605512
aclr_sem_eco,core_area_um2,8.22726e+06
aclr_sem_eco,die_area_um2,8.3496e+06
aclr_sem_eco,excepted_endpoints,6170
aclr_sem_eco,exceptions,14
aclr_sem_eco,hold_slack_ns,0.099401
aclr_sem_eco,max_delays_ns,62.5
aclr_sem_eco,period_ns,13.333
aclr_sem_eco,power_mw,97.1541
aclr_sem_eco,setup_slack_ns,1.07387
aclr_sem_eco,synth_cells,41489
aclr_sem_eco,timed_endpoints,51100
aclr_sem_eco,wire_length_um,2.71441e+06
aclr_sem_eco2,bench_bin_to_write_cycles,8
aclr_sem_eco2,bench_cycles_per_bin,1
aclr_sem_eco2,bench_mapper_cycles_per_point,3
aclr_sem_eco2,cell_area_um2,605984
aclr_sem_eco2,core_area_um2,8.22726e+06
aclr_sem_eco2,die_area_um2,8.3496e+06
aclr_sem_eco2,excepted_endpoints,6170
aclr_sem_eco2,exceptions,14
aclr_sem_eco2,hold_slack_ns,0.099401
aclr_sem_eco2,max_delays_ns,62.5
aclr_sem_eco2,period_ns,13.333
aclr_sem_eco2,power_mw,97.2003
aclr_sem_eco2,setup_slack_ns,1.07387
aclr_sem_eco2,synth_cells,41334
aclr_sem_eco2,timed_endpoints,51128
aclr_sem_eco2,wire_length_um,2.72299e+06
aclr_sem_eco3,bench_bin_to_write_cycles,8
aclr_sem_eco3,bench_cycles_per_bin,1
aclr_sem_eco3,bench_mapper_cycles_per_point,3
aclr_sem_eco3,cell_area_um2,613664
aclr_sem_eco3,core_area_um2,8.22726e+06
aclr_sem_eco3,die_area_um2,8.3496e+06
aclr_sem_eco3,excepted_endpoints,6170
aclr_sem_eco3,exceptions,14
aclr_sem_eco3,hold_slack_ns,0.09937
aclr_sem_eco3,max_delays_ns,62.5
aclr_sem_eco3,period_ns,13.333
aclr_sem_eco3,power_mw,97.2028
aclr_sem_eco3,setup_slack_ns,1.07387
aclr_sem_eco3,synth_cells,41334
aclr_sem_eco3,timed_endpoints,51128
aclr_sem_eco3,wire_length_um,2.72742e+06
aclr_sem_revb,bench_bin_to_write_cycles,8
aclr_sem_revb,bench_cycles_per_bin,1
aclr_sem_revb,bench_mapper_cycles_per_point,3
aclr_sem_revb,cell_area_um2,609065
aclr_sem_revb,core_area_um2,7.56018e+06
aclr_sem_revb,die_area_um2,7.67634e+06
aclr_sem_revb,excepted_endpoints,6116
aclr_sem_revb,exceptions,14
aclr_sem_revb,hold_slack_ns,0.093125
aclr_sem_revb,max_delays_ns,62.5
aclr_sem_revb,period_ns,13.333
aclr_sem_revb,power_mw,98.9154
aclr_sem_revb,setup_slack_ns,0.712316
aclr_sem_revb,synth_cells,41118
aclr_sem_revb,timed_endpoints,51296
aclr_sem_revb,wire_length_um,2.71466e+06
aclr_sem_revb_eco,bench_bin_to_write_cycles,8
aclr_sem_revb_eco,bench_cycles_per_bin,1
aclr_sem_revb_eco,bench_mapper_cycles_per_point,3
aclr_sem_revb_eco,cell_area_um2,609638
aclr_sem_revb_eco,core_area_um2,7.56018e+06
aclr_sem_revb_eco,die_area_um2,7.67634e+06
aclr_sem_revb_eco,excepted_endpoints,6170
aclr_sem_revb_eco,exceptions,14
aclr_sem_revb_eco,hold_slack_ns,0.093125
aclr_sem_revb_eco,max_delays_ns,62.5
aclr_sem_revb_eco,period_ns,13.333
aclr_sem_revb_eco,power_mw,98.9658
aclr_sem_revb_eco,setup_slack_ns,0.712316
aclr_sem_revb_eco,synth_cells,41489
aclr_sem_revb_eco,timed_endpoints,51396
aclr_sem_revb_eco,wire_length_um,2.71523e+06
aclr_sem_revb_eco2,bench_bin_to_write_cycles,8
aclr_sem_revb_eco2,bench_cycles_per_bin,1
aclr_sem_revb_eco2,bench_mapper_cycles_per_point,3
aclr_sem_revb_eco2,cell_area_um2,610095
aclr_sem_revb_eco2,core_area_um2,7.56018e+06
aclr_sem_revb_eco2,die_area_um2,7.67634e+06
aclr_sem_revb_eco2,excepted_endpoints,6170
aclr_sem_revb_eco2,exceptions,14
aclr_sem_revb_eco2,hold_slack_ns,0.093125
aclr_sem_revb_eco2,max_delays_ns,62.5
aclr_sem_revb_eco2,period_ns,13.333
aclr_sem_revb_eco2,power_mw,99.0157
aclr_sem_revb_eco2,setup_slack_ns,0.712316
aclr_sem_revb_eco2,synth_cells,41334
aclr_sem_revb_eco2,timed_endpoints,51424
aclr_sem_revb_eco2,wire_length_um,2.72424e+06
aclr_sem_revb_eco3,bench_bin_to_write_cycles,8
aclr_sem_revb_eco3,bench_cycles_per_bin,1
aclr_sem_revb_eco3,bench_mapper_cycles_per_point,3
aclr_sem_revb_eco3,cell_area_um2,618023
aclr_sem_revb_eco3,core_area_um2,7.56018e+06
aclr_sem_revb_eco3,die_area_um2,7.67634e+06
aclr_sem_revb_eco3,excepted_endpoints,6170
aclr_sem_revb_eco3,exceptions,14
aclr_sem_revb_eco3,hold_slack_ns,0.093125
aclr_sem_revb_eco3,max_delays_ns,62.5
aclr_sem_revb_eco3,period_ns,13.333
aclr_sem_revb_eco3,power_mw,99.0171
aclr_sem_revb_eco3,setup_slack_ns,0.711578
aclr_sem_revb_eco3,synth_cells,41334
aclr_sem_revb_eco3,timed_endpoints,51424
aclr_sem_revb_eco3,wire_length_um,2.72872e+06
