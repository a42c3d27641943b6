name,figure,value
akermanite_fq,bench_admit_rate_pct,100
akermanite_fq,bench_allmiss_fill_rate_pct,50
akermanite_fq,bench_cycles,1471
akermanite_fq,bench_fill_rate_pct,50
akermanite_fq,bench_lookup_rate_pct,100
akermanite_fq,cell_area_um2,8570.09
akermanite_fq,core_area_um2,25239
akermanite_fq,die_area_um2,26642.4
akermanite_fq,excepted_endpoints,8
akermanite_fq,exceptions,10
akermanite_fq,hold_slack_ns,0.005583
akermanite_fq,max_delays_ns,13.468
akermanite_fq,period_ns,1.156
akermanite_fq,power_mw,54.8986
akermanite_fq,setup_slack_ns,0.009693
akermanite_fq,synth_cells,58103
akermanite_fq,timed_endpoints,39130
akermanite_fq,wire_length_um,502301
akermanite_fq_b0,bench_admit_rate_pct,100
akermanite_fq_b0,bench_allmiss_fill_rate_pct,50
akermanite_fq_b0,bench_cycles,1471
akermanite_fq_b0,bench_fill_rate_pct,50
akermanite_fq_b0,bench_lookup_rate_pct,100
akermanite_fq_b0,cell_area_um2,8583.07
akermanite_fq_b0,cells_moved_pct,0
akermanite_fq_b0,core_area_um2,25239
akermanite_fq_b0,die_area_um2,26642.4
akermanite_fq_b0,excepted_endpoints,8
akermanite_fq_b0,exceptions,10
akermanite_fq_b0,hold_slack_ns,0.008181
akermanite_fq_b0,max_delays_ns,13.333
akermanite_fq_b0,period_ns,1.111
akermanite_fq_b0,power_mw,56.517
akermanite_fq_b0,setup_slack_ns,0.014139
akermanite_fq_b0,synth_cells,58103
akermanite_fq_b0,timed_endpoints,39130
akermanite_fq_b0,wire_length_um,502560
