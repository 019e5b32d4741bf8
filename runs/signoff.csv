name,figure,value
sorata_fft,bench_peak_end_ns,398406
sorata_fft,bench_peak_start_ns,388800
sorata_fft,bench_symbol_cycles,24590
sorata_fft,bench_transform_cycles,7260
sorata_fft,cell_area_um2,948396
sorata_fft,core_area_um2,8.75579e+06
sorata_fft,die_area_um2,8.88829e+06
sorata_fft,excepted_endpoints,4786
sorata_fft,exceptions,13
sorata_fft,hold_slack_ns,0.103354
sorata_fft,max_delays_ns,9.4
sorata_fft,period_ns,9.4354
sorata_fft,power_mw,178.954
sorata_fft,setup_slack_ns,0.938701
sorata_fft,synth_cells,53009
sorata_fft,timed_endpoints,66249
sorata_fft,wire_length_um,5.40221e+06
