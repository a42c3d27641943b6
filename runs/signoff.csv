name,figure,value
akermanite_fq,bench_admit_rate_pct,100
akermanite_fq,bench_allmiss_fill_rate_pct,50
akermanite_fq,bench_cycles,1471
akermanite_fq,bench_fill_rate_pct,50
akermanite_fq,bench_lookup_rate_pct,100
akermanite_fq,cell_area_um2,9093.4
akermanite_fq,core_area_um2,25239
akermanite_fq,die_area_um2,26642.4
akermanite_fq,excepted_endpoints,8
akermanite_fq,exceptions,10
akermanite_fq,hold_slack_ns,-0.010757
akermanite_fq,max_delays_ns,13.468
akermanite_fq,period_ns,1.156
akermanite_fq,power_mw,56.8394
akermanite_fq,setup_slack_ns,-0.004255
akermanite_fq,synth_cells,58630
akermanite_fq,timed_endpoints,39130
akermanite_fq,wire_length_um,502079
