name,figure,value
limmat_rop,bench_bin_quads_per_kcycle,907
limmat_rop,bench_blend_lanes,4
limmat_rop,bench_cycles,28072
limmat_rop,bench_run_quads_per_kcycle,829
limmat_rop,cell_area_um2,7886.47
limmat_rop,core_area_um2,46873
limmat_rop,die_area_um2,47370.4
limmat_rop,excepted_endpoints,384
limmat_rop,exceptions,8
limmat_rop,fill_efficiency_pct,90.7
limmat_rop,hold_slack_ns,0.009445
limmat_rop,max_delays_ns,1
limmat_rop,period_ns,1
limmat_rop,power_mw,72.8226
limmat_rop,setup_slack_ns,0.034291
limmat_rop,synth_cells,40320
limmat_rop,timed_endpoints,46650
limmat_rop,wire_length_um,404772
