name,figure,value
assabet_ncc,bench_cycles,49152
assabet_ncc,bench_pixels_per_kcycle,2000
assabet_ncc,bench_stream_end_ns,311894
assabet_ncc,bench_stream_start_ns,4700
assabet_ncc,cell_area_um2,1.9946e+06
assabet_ncc,core_area_um2,4.83281e+06
assabet_ncc,die_area_um2,4.92468e+06
assabet_ncc,excepted_endpoints,4304
assabet_ncc,exceptions,9
assabet_ncc,hold_slack_ns,0.058249
assabet_ncc,max_delays_ns,6.25
assabet_ncc,period_ns,6.25
assabet_ncc,power_mw,445.367
assabet_ncc,setup_slack_ns,0.775067
assabet_ncc,synth_cells,84183
assabet_ncc,timed_endpoints,121367
assabet_ncc,wire_length_um,5.29181e+06
assabet_ncc_180,bench_cycles,49152
assabet_ncc_180,bench_pixels_per_kcycle,2000
assabet_ncc_180,bench_stream_end_ns,311894
assabet_ncc_180,bench_stream_start_ns,4700
assabet_ncc_180,cell_area_um2,1.9946e+06
assabet_ncc_180,core_area_um2,4.83281e+06
assabet_ncc_180,die_area_um2,4.92468e+06
assabet_ncc_180,excepted_endpoints,4304
assabet_ncc_180,exceptions,9
assabet_ncc_180,hold_slack_ns,0.058249
assabet_ncc_180,max_delays_ns,5.555
assabet_ncc_180,period_ns,5.555
assabet_ncc_180,power_mw,499.746
assabet_ncc_180,setup_slack_ns,0.080068
assabet_ncc_180,synth_cells,84183
assabet_ncc_180,timed_endpoints,121367
assabet_ncc_180,wire_length_um,5.29181e+06
assabet_ncc_1l,bench_cycles,98303
assabet_ncc_1l,bench_pixels_per_kcycle,1000
assabet_ncc_1l,bench_stream_end_ns,619088
assabet_ncc_1l,bench_stream_start_ns,4700
assabet_ncc_1l,cell_area_um2,1.56657e+06
assabet_ncc_1l,core_area_um2,4.20926e+06
assabet_ncc_1l,die_area_um2,4.29497e+06
assabet_ncc_1l,excepted_endpoints,4386
assabet_ncc_1l,exceptions,9
assabet_ncc_1l,hold_slack_ns,0.105319
assabet_ncc_1l,max_delays_ns,6.25
assabet_ncc_1l,period_ns,6.25
assabet_ncc_1l,power_mw,239.997
assabet_ncc_1l,setup_slack_ns,0.408943
assabet_ncc_1l,synth_cells,63568
assabet_ncc_1l,timed_endpoints,100376
assabet_ncc_1l,wire_length_um,4.42519e+06
assabet_ncc_r12,bench_cycles,49152
assabet_ncc_r12,bench_pixels_per_kcycle,2000
assabet_ncc_r12,bench_stream_end_ns,311894
assabet_ncc_r12,bench_stream_start_ns,4700
assabet_ncc_r12,cell_area_um2,2.02457e+06
assabet_ncc_r12,core_area_um2,4.87228e+06
assabet_ncc_r12,die_area_um2,4.96447e+06
assabet_ncc_r12,excepted_endpoints,4968
assabet_ncc_r12,exceptions,9
assabet_ncc_r12,hold_slack_ns,0.133662
assabet_ncc_r12,max_delays_ns,6.25
assabet_ncc_r12,period_ns,6.25
assabet_ncc_r12,power_mw,449.937
assabet_ncc_r12,setup_slack_ns,0.15048
assabet_ncc_r12,synth_cells,83475
assabet_ncc_r12,timed_endpoints,124205
assabet_ncc_r12,wire_length_um,5.94079e+06
assabet_ncc_r21,bench_cycles,49152
assabet_ncc_r21,bench_pixels_per_kcycle,2000
assabet_ncc_r21,bench_stream_end_ns,311894
assabet_ncc_r21,bench_stream_start_ns,4700
assabet_ncc_r21,cell_area_um2,1.95816e+06
assabet_ncc_r21,core_area_um2,4.7946e+06
assabet_ncc_r21,die_area_um2,4.88606e+06
assabet_ncc_r21,excepted_endpoints,4420
assabet_ncc_r21,exceptions,9
assabet_ncc_r21,hold_slack_ns,0.108386
assabet_ncc_r21,max_delays_ns,6.25
assabet_ncc_r21,period_ns,6.25
assabet_ncc_r21,power_mw,443.555
assabet_ncc_r21,setup_slack_ns,0.14639
assabet_ncc_r21,synth_cells,82683
assabet_ncc_r21,timed_endpoints,119987
assabet_ncc_r21,wire_length_um,5.26682e+06
