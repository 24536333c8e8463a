name,figure,value
limmat_rop,bench_bin_quads_per_kcycle,961
limmat_rop,bench_blend_lanes,4
limmat_rop,bench_cycles,26670
limmat_rop,bench_run_quads_per_kcycle,874
limmat_rop,cell_area_um2,8283.52
limmat_rop,core_area_um2,43624.5
limmat_rop,die_area_um2,44104.5
limmat_rop,excepted_endpoints,384
limmat_rop,exceptions,8
limmat_rop,fill_efficiency_pct,96.1
limmat_rop,hold_slack_ns,0.011414
limmat_rop,max_delays_ns,1
limmat_rop,period_ns,1
limmat_rop,power_mw,73.7259
limmat_rop,setup_slack_ns,0.055137
limmat_rop,synth_cells,43331
limmat_rop,timed_endpoints,47218
limmat_rop,wire_length_um,412927
limmat_rop_eco1,bench_bin_quads_per_kcycle,961
limmat_rop_eco1,bench_blend_lanes,4
limmat_rop_eco1,bench_cycles,26670
limmat_rop_eco1,bench_run_quads_per_kcycle,874
limmat_rop_eco1,cell_area_um2,8284.37
limmat_rop_eco1,core_area_um2,43624.5
limmat_rop_eco1,die_area_um2,44104.5
limmat_rop_eco1,excepted_endpoints,388
limmat_rop_eco1,exceptions,8
limmat_rop_eco1,fill_efficiency_pct,96.1
limmat_rop_eco1,hold_slack_ns,0.010994
limmat_rop_eco1,max_delays_ns,1
limmat_rop_eco1,period_ns,1
limmat_rop_eco1,power_mw,73.7277
limmat_rop_eco1,setup_slack_ns,0.055137
limmat_rop_eco1,synth_cells,43286
limmat_rop_eco1,timed_endpoints,47226
limmat_rop_eco1,wire_length_um,413069
limmat_rop_eco2,bench_bin_quads_per_kcycle,961
limmat_rop_eco2,bench_blend_lanes,4
limmat_rop_eco2,bench_cycles,26670
limmat_rop_eco2,bench_run_quads_per_kcycle,874
limmat_rop_eco2,cell_area_um2,7954.82
limmat_rop_eco2,core_area_um2,43624.5
limmat_rop_eco2,die_area_um2,44104.5
limmat_rop_eco2,excepted_endpoints,388
limmat_rop_eco2,exceptions,8
limmat_rop_eco2,fill_efficiency_pct,96.1
limmat_rop_eco2,hold_slack_ns,0.012879
limmat_rop_eco2,max_delays_ns,1
limmat_rop_eco2,period_ns,1
limmat_rop_eco2,power_mw,62.2494
limmat_rop_eco2,setup_slack_ns,0.039447
limmat_rop_eco2,synth_cells,43289
limmat_rop_eco2,timed_endpoints,47252
limmat_rop_eco2,wire_length_um,407237
limmat_rop_fast,bench_bin_quads_per_kcycle,966
limmat_rop_fast,bench_blend_lanes,4
limmat_rop_fast,bench_cycles,26593
limmat_rop_fast,bench_run_quads_per_kcycle,878
limmat_rop_fast,cell_area_um2,8041.95
limmat_rop_fast,core_area_um2,43624.5
limmat_rop_fast,die_area_um2,44104.5
limmat_rop_fast,excepted_endpoints,388
limmat_rop_fast,exceptions,8
limmat_rop_fast,fill_efficiency_pct,96.6
limmat_rop_fast,hold_slack_ns,0.012526
limmat_rop_fast,max_delays_ns,0.909
limmat_rop_fast,period_ns,0.909
limmat_rop_fast,power_mw,68.7647
limmat_rop_fast,setup_slack_ns,0.045519
limmat_rop_fast,synth_cells,43671
limmat_rop_fast,timed_endpoints,47252
limmat_rop_fast,wire_length_um,410186
limmat_rop_lp,bench_bin_quads_per_kcycle,961
limmat_rop_lp,bench_blend_lanes,4
limmat_rop_lp,bench_cycles,26670
limmat_rop_lp,bench_run_quads_per_kcycle,874
limmat_rop_lp,cell_area_um2,7954.82
limmat_rop_lp,core_area_um2,43624.5
limmat_rop_lp,die_area_um2,44104.5
limmat_rop_lp,excepted_endpoints,388
limmat_rop_lp,exceptions,8
limmat_rop_lp,fill_efficiency_pct,96.1
limmat_rop_lp,hold_slack_ns,0.012202
limmat_rop_lp,max_delays_ns,1
limmat_rop_lp,period_ns,1
limmat_rop_lp,power_mw,62.248
limmat_rop_lp,setup_slack_ns,0.039166
limmat_rop_lp,synth_cells,43306
limmat_rop_lp,timed_endpoints,47252
limmat_rop_lp,wire_length_um,407004
