name,figure,value
wadmal_pse,bench_brick_cycles,58199
wadmal_pse,bench_idle_end_ns,221234
wadmal_pse,bench_idle_start_ns,218420
wadmal_pse,bench_load_end_ns,163249
wadmal_pse,bench_load_start_ns,108658
wadmal_pse,brick_mpoints_per_s,18.7578
wadmal_pse,cell_area_um2,9956.23
wadmal_pse,core_area_um2,36563.4
wadmal_pse,die_area_um2,38244.9
wadmal_pse,die_aspect,1.24938
wadmal_pse,excepted_endpoints,476
wadmal_pse,exceptions,18
wadmal_pse,hold_slack_ns,0.005144
wadmal_pse,max_delays_ns,0.938
wadmal_pse,period_ns,0.938
wadmal_pse,power_mw,55.5704
wadmal_pse,setup_slack_ns,0.030511
wadmal_pse,synth_cells,51256
wadmal_pse,timed_endpoints,54196
wadmal_pse,wire_length_um,396926
wadmal_pse-eco,bench_brick_cycles,58199
wadmal_pse-eco,bench_idle_end_ns,221234
wadmal_pse-eco,bench_idle_start_ns,218420
wadmal_pse-eco,bench_load_end_ns,163249
wadmal_pse-eco,bench_load_start_ns,108658
wadmal_pse-eco,brick_mpoints_per_s,18.7578
wadmal_pse-eco,cell_area_um2,9974.54
wadmal_pse-eco,core_area_um2,36563.4
wadmal_pse-eco,die_area_um2,38244.9
wadmal_pse-eco,die_aspect,1.24938
wadmal_pse-eco,excepted_endpoints,480
wadmal_pse-eco,exceptions,18
wadmal_pse-eco,hold_slack_ns,0.010015
wadmal_pse-eco,max_delays_ns,0.938
wadmal_pse-eco,period_ns,0.938
wadmal_pse-eco,power_mw,55.5735
wadmal_pse-eco,setup_slack_ns,0.030511
wadmal_pse-eco,synth_cells,51750
wadmal_pse-eco,timed_endpoints,54208
wadmal_pse-eco,wire_length_um,398366
wadmal_pse-r12,bench_brick_cycles,58199
wadmal_pse-r12,bench_idle_end_ns,221234
wadmal_pse-r12,bench_idle_start_ns,218420
wadmal_pse-r12,bench_load_end_ns,163249
wadmal_pse-r12,bench_load_start_ns,108658
wadmal_pse-r12,brick_mpoints_per_s,18.7578
wadmal_pse-r12,cell_area_um2,9446.29
wadmal_pse-r12,core_area_um2,36563.4
wadmal_pse-r12,die_area_um2,38244.9
wadmal_pse-r12,die_aspect,1.24938
wadmal_pse-r12,excepted_endpoints,480
wadmal_pse-r12,exceptions,18
wadmal_pse-r12,hold_slack_ns,0.010281
wadmal_pse-r12,max_delays_ns,0.938
wadmal_pse-r12,period_ns,0.938
wadmal_pse-r12,power_mw,54.6773
wadmal_pse-r12,setup_slack_ns,0.025738
wadmal_pse-r12,synth_cells,51750
wadmal_pse-r12,timed_endpoints,54386
wadmal_pse-r12,wire_length_um,402746
wadmal_pse-r13,bench_brick_cycles,58199
wadmal_pse-r13,bench_idle_end_ns,221234
wadmal_pse-r13,bench_idle_start_ns,218420
wadmal_pse-r13,bench_load_end_ns,163249
wadmal_pse-r13,bench_load_start_ns,108658
wadmal_pse-r13,brick_mpoints_per_s,18.7578
wadmal_pse-r13,cell_area_um2,9446.29
wadmal_pse-r13,core_area_um2,36563.4
wadmal_pse-r13,die_area_um2,38244.9
wadmal_pse-r13,die_aspect,1.24938
wadmal_pse-r13,excepted_endpoints,488
wadmal_pse-r13,exceptions,18
wadmal_pse-r13,hold_slack_ns,0.01174
wadmal_pse-r13,max_delays_ns,0.938
wadmal_pse-r13,period_ns,0.938
wadmal_pse-r13,power_mw,54.6787
wadmal_pse-r13,setup_slack_ns,0.025738
wadmal_pse-r13,synth_cells,51684
wadmal_pse-r13,timed_endpoints,54394
wadmal_pse-r13,wire_length_um,403926
wadmal_pse-r14,bench_brick_cycles,58199
wadmal_pse-r14,bench_idle_end_ns,221234
wadmal_pse-r14,bench_idle_start_ns,218420
wadmal_pse-r14,bench_load_end_ns,163249
wadmal_pse-r14,bench_load_start_ns,108658
wadmal_pse-r14,brick_mpoints_per_s,18.7578
wadmal_pse-r14,cell_area_um2,9446.29
wadmal_pse-r14,core_area_um2,36563.4
wadmal_pse-r14,die_area_um2,38244.9
wadmal_pse-r14,die_aspect,1.24938
wadmal_pse-r14,excepted_endpoints,488
wadmal_pse-r14,exceptions,18
wadmal_pse-r14,hold_slack_ns,0.01217
wadmal_pse-r14,max_delays_ns,0.938
wadmal_pse-r14,period_ns,0.938
wadmal_pse-r14,power_mw,54.6788
wadmal_pse-r14,setup_slack_ns,0.024913
wadmal_pse-r14,synth_cells,51165
wadmal_pse-r14,timed_endpoints,54394
wadmal_pse-r14,wire_length_um,404066
wadmal_pse-r15,bench_brick_cycles,57722
wadmal_pse-r15,bench_idle_end_ns,219955
wadmal_pse-r15,bench_idle_start_ns,217141
wadmal_pse-r15,bench_load_end_ns,161968
wadmal_pse-r15,bench_load_start_ns,108774
wadmal_pse-r15,brick_mpoints_per_s,18.9128
wadmal_pse-r15,cell_area_um2,9450.86
wadmal_pse-r15,core_area_um2,36563.4
wadmal_pse-r15,die_area_um2,38244.9
wadmal_pse-r15,die_aspect,1.24938
wadmal_pse-r15,excepted_endpoints,488
wadmal_pse-r15,exceptions,18
wadmal_pse-r15,hold_slack_ns,0.011671
wadmal_pse-r15,max_delays_ns,0.938
wadmal_pse-r15,period_ns,0.938
wadmal_pse-r15,power_mw,40.2371
wadmal_pse-r15,setup_slack_ns,0.03185
wadmal_pse-r15,synth_cells,52266
wadmal_pse-r15,timed_endpoints,54452
wadmal_pse-r15,wire_length_um,408543
