name,figure,value
stack_test,bench_march_cycles,5140
stack_test,bench_march_end_ns,50041
stack_test,bench_march_start_ns,5313
stack_test,cell_area_um2,736904
stack_test,core_area_um2,4.30001e+06
stack_test,die_area_um2,4.39258e+06
stack_test,excepted_endpoints,6718
stack_test,exceptions,10
stack_test,hold_slack_ns,0.057062
stack_test,max_delays_ns,8.695
stack_test,period_ns,8.695
stack_test,power_mw,89.084
stack_test,setup_slack_ns,1.04497
stack_test,synth_cells,17087
stack_test,timed_endpoints,36166
stack_test,wire_length_um,4.19766e+06
stack_test_130,bench_abort_ready_cycles,20
stack_test_130,bench_march_cycles,5140
stack_test_130,bench_march_end_ns,44248
stack_test_130,bench_march_start_ns,4684
stack_test_130,cell_area_um2,750044
stack_test_130,core_area_um2,4.30001e+06
stack_test_130,die_area_um2,4.39258e+06
stack_test_130,excepted_endpoints,6748
stack_test_130,exceptions,10
stack_test_130,hold_slack_ns,0.036683
stack_test_130,max_delays_ns,7.692
stack_test_130,period_ns,7.692
stack_test_130,power_mw,99.9803
stack_test_130,setup_slack_ns,0.328467
stack_test_130,synth_cells,17293
stack_test_130,timed_endpoints,36232
stack_test_130,wire_length_um,4.23056e+06
stack_test_1k,bench_abort_ready_cycles,20
stack_test_1k,bench_march_cycles,10260
stack_test_1k,bench_march_end_ns,94565
stack_test_1k,bench_march_start_ns,5313
stack_test_1k,cell_area_um2,758541
stack_test_1k,core_area_um2,5.99982e+06
stack_test_1k,die_area_um2,6.10864e+06
stack_test_1k,excepted_endpoints,6616
stack_test_1k,exceptions,10
stack_test_1k,hold_slack_ns,0.06935
stack_test_1k,max_delays_ns,8.695
stack_test_1k,period_ns,8.695
stack_test_1k,power_mw,113.807
stack_test_1k,setup_slack_ns,0.182855
stack_test_1k,synth_cells,17674
stack_test_1k,timed_endpoints,36530
stack_test_1k,wire_length_um,4.38513e+06
stack_test_1k_func,bench_abort_ready_cycles,20
stack_test_1k_func,bench_march_cycles,10260
stack_test_1k_func,bench_march_end_ns,94565
stack_test_1k_func,bench_march_start_ns,5313
stack_test_1k_func,cell_area_um2,758541
stack_test_1k_func,core_area_um2,5.99982e+06
stack_test_1k_func,die_area_um2,6.10864e+06
stack_test_1k_func,excepted_endpoints,6616
stack_test_1k_func,exceptions,10
stack_test_1k_func,hold_slack_ns,0.06935
stack_test_1k_func,max_delays_ns,8.695
stack_test_1k_func,period_ns,8.695
stack_test_1k_func,power_mw,14.0438
stack_test_1k_func,setup_slack_ns,0.182855
stack_test_1k_func,synth_cells,17674
stack_test_1k_func,timed_endpoints,36530
stack_test_1k_func,wire_length_um,4.38513e+06
stack_test_e4,bench_abort_ready_cycles,11
stack_test_e4,bench_march_cycles,10260
stack_test_e4,bench_march_end_ns,94565
stack_test_e4,bench_march_start_ns,5313
stack_test_e4,cell_area_um2,551681
stack_test_e4,core_area_um2,3.90009e+06
stack_test_e4,die_area_um2,3.98788e+06
stack_test_e4,excepted_endpoints,5920
stack_test_e4,exceptions,10
stack_test_e4,hold_slack_ns,0.063975
stack_test_e4,max_delays_ns,8.695
stack_test_e4,period_ns,8.695
stack_test_e4,power_mw,47.7039
stack_test_e4,setup_slack_ns,0.576292
stack_test_e4,synth_cells,12538
stack_test_e4,timed_endpoints,26358
stack_test_e4,wire_length_um,3.48487e+06
stack_test_e4_func,bench_abort_ready_cycles,11
stack_test_e4_func,bench_march_cycles,10260
stack_test_e4_func,bench_march_end_ns,94565
stack_test_e4_func,bench_march_start_ns,5313
stack_test_e4_func,cell_area_um2,551681
stack_test_e4_func,core_area_um2,3.90009e+06
stack_test_e4_func,die_area_um2,3.98788e+06
stack_test_e4_func,excepted_endpoints,5920
stack_test_e4_func,exceptions,10
stack_test_e4_func,hold_slack_ns,0.063975
stack_test_e4_func,max_delays_ns,8.695
stack_test_e4_func,period_ns,8.695
stack_test_e4_func,power_mw,12.591
stack_test_e4_func,setup_slack_ns,0.576292
stack_test_e4_func,synth_cells,12538
stack_test_e4_func,timed_endpoints,26358
stack_test_e4_func,wire_length_um,3.48487e+06
stack_test_eco1,bench_abort_ready_cycles,20
stack_test_eco1,bench_march_cycles,5140
stack_test_eco1,bench_march_end_ns,50041
stack_test_eco1,bench_march_start_ns,5313
stack_test_eco1,cell_area_um2,746711
stack_test_eco1,core_area_um2,4.30001e+06
stack_test_eco1,die_area_um2,4.39258e+06
stack_test_eco1,excepted_endpoints,6752
stack_test_eco1,exceptions,10
stack_test_eco1,hold_slack_ns,0.090392
stack_test_eco1,max_delays_ns,8.695
stack_test_eco1,period_ns,8.695
stack_test_eco1,power_mw,89.376
stack_test_eco1,setup_slack_ns,1.02604
stack_test_eco1,synth_cells,17277
stack_test_eco1,timed_endpoints,36234
stack_test_eco1,wire_length_um,4.34729e+06
stack_test_eco2,bench_abort_ready_cycles,20
stack_test_eco2,bench_march_cycles,5140
stack_test_eco2,bench_march_end_ns,44248
stack_test_eco2,bench_march_start_ns,4684
stack_test_eco2,cell_area_um2,752778
stack_test_eco2,core_area_um2,4.30001e+06
stack_test_eco2,die_area_um2,4.39258e+06
stack_test_eco2,excepted_endpoints,6768
stack_test_eco2,exceptions,10
stack_test_eco2,hold_slack_ns,0.082614
stack_test_eco2,max_delays_ns,7.692
stack_test_eco2,period_ns,7.692
stack_test_eco2,power_mw,99.6691
stack_test_eco2,setup_slack_ns,0.198779
stack_test_eco2,synth_cells,17302
stack_test_eco2,timed_endpoints,36268
stack_test_eco2,wire_length_um,4.39492e+06
stack_test_eco2_func,bench_abort_ready_cycles,20
stack_test_eco2_func,bench_march_cycles,5140
stack_test_eco2_func,bench_march_end_ns,44248
stack_test_eco2_func,bench_march_start_ns,4684
stack_test_eco2_func,cell_area_um2,752778
stack_test_eco2_func,core_area_um2,4.30001e+06
stack_test_eco2_func,die_area_um2,4.39258e+06
stack_test_eco2_func,excepted_endpoints,6768
stack_test_eco2_func,exceptions,10
stack_test_eco2_func,hold_slack_ns,0.082614
stack_test_eco2_func,max_delays_ns,7.692
stack_test_eco2_func,period_ns,7.692
stack_test_eco2_func,power_mw,15.1902
stack_test_eco2_func,setup_slack_ns,0.198779
stack_test_eco2_func,synth_cells,17302
stack_test_eco2_func,timed_endpoints,36268
stack_test_eco2_func,wire_length_um,4.39492e+06
stack_test_r10,bench_abort_ready_cycles,20
stack_test_r10,bench_march_cycles,5140
stack_test_r10,bench_march_end_ns,44248
stack_test_r10,bench_march_start_ns,4684
stack_test_r10,cell_area_um2,742133
stack_test_r10,core_area_um2,4.30001e+06
stack_test_r10,die_area_um2,4.39258e+06
stack_test_r10,excepted_endpoints,6600
stack_test_r10,exceptions,10
stack_test_r10,hold_slack_ns,0.071975
stack_test_r10,max_delays_ns,7.692
stack_test_r10,period_ns,7.692
stack_test_r10,power_mw,98.9067
stack_test_r10,setup_slack_ns,0.214018
stack_test_r10,synth_cells,17621
stack_test_r10,timed_endpoints,36166
stack_test_r10,wire_length_um,4.32317e+06
stack_test_r10_func,bench_abort_ready_cycles,20
stack_test_r10_func,bench_march_cycles,5140
stack_test_r10_func,bench_march_end_ns,44248
stack_test_r10_func,bench_march_start_ns,4684
stack_test_r10_func,cell_area_um2,742133
stack_test_r10_func,core_area_um2,4.30001e+06
stack_test_r10_func,die_area_um2,4.39258e+06
stack_test_r10_func,excepted_endpoints,6600
stack_test_r10_func,exceptions,10
stack_test_r10_func,hold_slack_ns,0.071975
stack_test_r10_func,max_delays_ns,7.692
stack_test_r10_func,period_ns,7.692
stack_test_r10_func,power_mw,14.8545
stack_test_r10_func,setup_slack_ns,0.214018
stack_test_r10_func,synth_cells,17621
stack_test_r10_func,timed_endpoints,36166
stack_test_r10_func,wire_length_um,4.32317e+06
stack_test_r7,bench_abort_ready_cycles,20
stack_test_r7,bench_march_cycles,5140
stack_test_r7,bench_march_end_ns,44248
stack_test_r7,bench_march_start_ns,4684
stack_test_r7,cell_area_um2,752778
stack_test_r7,core_area_um2,4.30001e+06
stack_test_r7,die_area_um2,4.39258e+06
stack_test_r7,excepted_endpoints,6768
stack_test_r7,exceptions,10
stack_test_r7,hold_slack_ns,0.082614
stack_test_r7,max_delays_ns,7.692
stack_test_r7,period_ns,7.692
stack_test_r7,power_mw,99.669
stack_test_r7,setup_slack_ns,0.1991
stack_test_r7,synth_cells,17297
stack_test_r7,timed_endpoints,36268
stack_test_r7,wire_length_um,4.39156e+06
stack_test_r7_func,bench_abort_ready_cycles,20
stack_test_r7_func,bench_march_cycles,5140
stack_test_r7_func,bench_march_end_ns,44248
stack_test_r7_func,bench_march_start_ns,4684
stack_test_r7_func,cell_area_um2,752778
stack_test_r7_func,core_area_um2,4.30001e+06
stack_test_r7_func,die_area_um2,4.39258e+06
stack_test_r7_func,excepted_endpoints,6768
stack_test_r7_func,exceptions,10
stack_test_r7_func,hold_slack_ns,0.082614
stack_test_r7_func,max_delays_ns,7.692
stack_test_r7_func,period_ns,7.692
stack_test_r7_func,power_mw,15.1909
stack_test_r7_func,setup_slack_ns,0.1991
stack_test_r7_func,synth_cells,17297
stack_test_r7_func,timed_endpoints,36268
stack_test_r7_func,wire_length_um,4.39156e+06
