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
sorata_fft_2k,bench_peak_end_ns,319908
sorata_fft_2k,bench_peak_start_ns,315133
sorata_fft_2k,bench_symbol_cycles,12299
sorata_fft_2k,bench_transform_cycles,3676
sorata_fft_2k,cell_area_um2,1.01716e+06
sorata_fft_2k,core_area_um2,5.87265e+06
sorata_fft_2k,die_area_um2,5.98124e+06
sorata_fft_2k,excepted_endpoints,6296
sorata_fft_2k,exceptions,17
sorata_fft_2k,hold_slack_ns,0.069734
sorata_fft_2k,max_delays_ns,9.4
sorata_fft_2k,period_ns,9.4354
sorata_fft_2k,power_mw,142.75
sorata_fft_2k,setup_slack_ns,0.619931
sorata_fft_2k,synth_cells,56565
sorata_fft_2k,timed_endpoints,64775
sorata_fft_2k,wire_length_um,4.91034e+06
sorata_fft_eco,bench_peak_end_ns,430866
sorata_fft_eco,bench_peak_start_ns,421260
sorata_fft_eco,bench_symbol_cycles,24586
sorata_fft_eco,bench_transform_cycles,7260
sorata_fft_eco,cell_area_um2,954541
sorata_fft_eco,core_area_um2,8.75579e+06
sorata_fft_eco,die_area_um2,8.88829e+06
sorata_fft_eco,excepted_endpoints,4794
sorata_fft_eco,exceptions,13
sorata_fft_eco,hold_slack_ns,0.10357
sorata_fft_eco,max_delays_ns,9.4
sorata_fft_eco,period_ns,9.4354
sorata_fft_eco,power_mw,179.206
sorata_fft_eco,setup_slack_ns,0.942188
sorata_fft_eco,synth_cells,53113
sorata_fft_eco,timed_endpoints,67148
sorata_fft_eco,wire_length_um,5.47037e+06
sorata_fft_r20,bench_peak_end_ns,430866
sorata_fft_r20,bench_peak_start_ns,421260
sorata_fft_r20,bench_symbol_cycles,24586
sorata_fft_r20,bench_transform_cycles,7260
sorata_fft_r20,cell_area_um2,983147
sorata_fft_r20,core_area_um2,8.75579e+06
sorata_fft_r20,die_area_um2,8.88829e+06
sorata_fft_r20,excepted_endpoints,5814
sorata_fft_r20,exceptions,13
sorata_fft_r20,hold_slack_ns,0.118537
sorata_fft_r20,max_delays_ns,9.4
sorata_fft_r20,period_ns,9.4354
sorata_fft_r20,power_mw,180.816
sorata_fft_r20,setup_slack_ns,0.45236
sorata_fft_r20,synth_cells,54854
sorata_fft_r20,timed_endpoints,68994
sorata_fft_r20,wire_length_um,5.57093e+06
sorata_fft_r21,bench_peak_end_ns,430866
sorata_fft_r21,bench_peak_start_ns,421260
sorata_fft_r21,bench_symbol_cycles,24586
sorata_fft_r21,bench_transform_cycles,7260
sorata_fft_r21,cell_area_um2,983147
sorata_fft_r21,core_area_um2,8.75579e+06
sorata_fft_r21,die_area_um2,8.88829e+06
sorata_fft_r21,excepted_endpoints,5822
sorata_fft_r21,exceptions,13
sorata_fft_r21,hold_slack_ns,0.118541
sorata_fft_r21,max_delays_ns,9.4
sorata_fft_r21,period_ns,9.4354
sorata_fft_r21,power_mw,180.818
sorata_fft_r21,setup_slack_ns,0.45241
sorata_fft_r21,synth_cells,54769
sorata_fft_r21,timed_endpoints,69006
sorata_fft_r21,wire_length_um,5.57342e+06
sorata_fft_r30,bench_peak_end_ns,430866
sorata_fft_r30,bench_peak_start_ns,421260
sorata_fft_r30,bench_symbol_cycles,24586
sorata_fft_r30,bench_transform_cycles,7260
sorata_fft_r30,cell_area_um2,984653
sorata_fft_r30,core_area_um2,8.75579e+06
sorata_fft_r30,die_area_um2,8.88829e+06
sorata_fft_r30,excepted_endpoints,5536
sorata_fft_r30,exceptions,15
sorata_fft_r30,hold_slack_ns,0.117674
sorata_fft_r30,max_delays_ns,9.4
sorata_fft_r30,period_ns,9.4354
sorata_fft_r30,power_mw,173.887
sorata_fft_r30,setup_slack_ns,0.829721
sorata_fft_r30,synth_cells,55246
sorata_fft_r30,timed_endpoints,68030
sorata_fft_r30,wire_length_um,5.69387e+06
sorata_fft_r31,bench_peak_end_ns,430904
sorata_fft_r31,bench_peak_start_ns,421298
sorata_fft_r31,bench_symbol_cycles,24583
sorata_fft_r31,bench_transform_cycles,7260
sorata_fft_r31,cell_area_um2,1.03647e+06
sorata_fft_r31,core_area_um2,8.75579e+06
sorata_fft_r31,die_area_um2,8.88829e+06
sorata_fft_r31,excepted_endpoints,6420
sorata_fft_r31,exceptions,17
sorata_fft_r31,hold_slack_ns,0.064599
sorata_fft_r31,max_delays_ns,9.4
sorata_fft_r31,period_ns,9.4354
sorata_fft_r31,power_mw,173.816
sorata_fft_r31,setup_slack_ns,0.359113
sorata_fft_r31,synth_cells,57330
sorata_fft_r31,timed_endpoints,65890
sorata_fft_r31,wire_length_um,5.75703e+06
