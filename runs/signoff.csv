name,figure,value
sorata_fft,bench_peak_end_ns,398406
sorata_fft,bench_peak_start_ns,388800
sorata_fft,bench_symbol_cycles,24591
sorata_fft,bench_transform_cycles,7260
sorata_fft,cell_area_um2,940841
sorata_fft,core_area_um2,8.75692e+06
sorata_fft,die_area_um2,8.88943e+06
sorata_fft,excepted_endpoints,3794
sorata_fft,exceptions,11
sorata_fft,hold_slack_ns,0.112679
sorata_fft,max_delays_ns,9.4
sorata_fft,period_ns,9.4354
sorata_fft,power_mw,176.659
sorata_fft,setup_slack_ns,0.206025
sorata_fft,synth_cells,52984
sorata_fft,timed_endpoints,49619
sorata_fft,wire_length_um,5.24596e+06
