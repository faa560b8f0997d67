name,figure,value
assabet_ncc,bench_cycles,49152
assabet_ncc,bench_pixels_per_kcycle,2000
assabet_ncc,bench_stream_end_ns,311894
assabet_ncc,bench_stream_start_ns,4700
assabet_ncc,cell_area_um2,2.02653e+06
assabet_ncc,core_area_um2,4.95244e+06
assabet_ncc,die_area_um2,5.5883e+06
assabet_ncc,hold_slack_ns,0.124143
assabet_ncc,period_ns,6.25
assabet_ncc,power_mw,453.725
assabet_ncc,setup_slack_ns,0.05462
