name,figure,value
pasni_det,bench_cycles_per_bit,2
pasni_det,bench_tentative_latency,6
pasni_det,cell_area_um2,7884.35
pasni_det,core_area_um2,18642.7
pasni_det,die_area_um2,19562.8
pasni_det,excepted_endpoints,0
pasni_det,exceptions,1
pasni_det,hold_slack_ns,0.014221
pasni_det,period_ns,1.1764
pasni_det,power_mw,55.6465
pasni_det,setup_slack_ns,0.051402
pasni_det,synth_cells,52421
pasni_det,timed_endpoints,28216
pasni_det,wire_length_um,435811
pasni_det-eco,bench_cycles_per_bit,2
pasni_det-eco,bench_tentative_latency,6
pasni_det-eco,cell_area_um2,7887.28
pasni_det-eco,core_area_um2,18642.7
pasni_det-eco,die_area_um2,19562.8
pasni_det-eco,eco_cells,64
pasni_det-eco,excepted_endpoints,0
pasni_det-eco,exceptions,1
pasni_det-eco,hold_slack_ns,0.01422
pasni_det-eco,period_ns,1.1764
pasni_det-eco,power_mw,55.6589
pasni_det-eco,setup_slack_ns,0.050842
pasni_det-eco,synth_cells,52484
pasni_det-eco,timed_endpoints,28236
pasni_det-eco,wire_length_um,436948
pasni_det_950,bench_cycles_per_bit,2
pasni_det_950,bench_tentative_latency,6
pasni_det_950,cell_area_um2,7654.43
pasni_det_950,core_area_um2,18642.7
pasni_det_950,die_area_um2,19562.8
pasni_det_950,excepted_endpoints,0
pasni_det_950,exceptions,1
pasni_det_950,hold_slack_ns,0.014611
pasni_det_950,period_ns,1.0526
pasni_det_950,power_mw,60.9736
pasni_det_950,setup_slack_ns,0.050116
pasni_det_950,synth_cells,50252
pasni_det_950,timed_endpoints,28216
pasni_det_950,wire_length_um,442405
pasni_det_950_fix,bench_cycles_per_bit,2
pasni_det_950_fix,bench_tentative_latency,6
pasni_det_950_fix,cell_area_um2,7654.43
pasni_det_950_fix,core_area_um2,18642.7
pasni_det_950_fix,die_area_um2,19562.8
pasni_det_950_fix,excepted_endpoints,0
pasni_det_950_fix,exceptions,1
pasni_det_950_fix,hold_slack_ns,0.014611
pasni_det_950_fix,period_ns,1.0526
pasni_det_950_fix,power_mw,60.9856
pasni_det_950_fix,setup_slack_ns,0.049785
pasni_det_950_fix,synth_cells,50287
pasni_det_950_fix,timed_endpoints,28216
pasni_det_950_fix,wire_length_um,443282
pasni_det_950_metal,bench_cycles_per_bit,2
pasni_det_950_metal,bench_tentative_latency,6
pasni_det_950_metal,cell_area_um2,7654.43
pasni_det_950_metal,core_area_um2,18642.7
pasni_det_950_metal,die_area_um2,19562.8
pasni_det_950_metal,excepted_endpoints,0
pasni_det_950_metal,exceptions,1
pasni_det_950_metal,hold_slack_ns,0.014611
pasni_det_950_metal,period_ns,1.0526
pasni_det_950_metal,power_mw,60.994
pasni_det_950_metal,setup_slack_ns,0.048518
pasni_det_950_metal,synth_cells,50314
pasni_det_950_metal,timed_endpoints,28220
pasni_det_950_metal,wire_length_um,445683
pasni_det_fix,bench_cycles_per_bit,2
pasni_det_fix,bench_tentative_latency,6
pasni_det_fix,cell_area_um2,7884.35
pasni_det_fix,core_area_um2,18642.7
pasni_det_fix,die_area_um2,19562.8
pasni_det_fix,excepted_endpoints,0
pasni_det_fix,exceptions,1
pasni_det_fix,hold_slack_ns,0.014221
pasni_det_fix,period_ns,1.1764
pasni_det_fix,power_mw,55.6563
pasni_det_fix,setup_slack_ns,0.051376
pasni_det_fix,synth_cells,52454
pasni_det_fix,timed_endpoints,28216
pasni_det_fix,wire_length_um,436764
pasni_det_m8,bench_cycles_per_bit,2
pasni_det_m8,bench_tentative_latency,6
pasni_det_m8,cell_area_um2,10512.2
pasni_det_m8,core_area_um2,23831
pasni_det_m8,die_area_um2,24869.9
pasni_det_m8,excepted_endpoints,0
pasni_det_m8,exceptions,1
pasni_det_m8,hold_slack_ns,0.014236
pasni_det_m8,period_ns,1.1764
pasni_det_m8,power_mw,60.5618
pasni_det_m8,setup_slack_ns,0.044691
pasni_det_m8,synth_cells,71705
pasni_det_m8,timed_endpoints,32565
pasni_det_m8,wire_length_um,717515
pasni_det_m8-eco,bench_cycles_per_bit,2
pasni_det_m8-eco,bench_tentative_latency,6
pasni_det_m8-eco,cell_area_um2,10515.1
pasni_det_m8-eco,core_area_um2,23831
pasni_det_m8-eco,die_area_um2,24869.9
pasni_det_m8-eco,eco_cells,61
pasni_det_m8-eco,excepted_endpoints,0
pasni_det_m8-eco,exceptions,1
pasni_det_m8-eco,hold_slack_ns,0.014015
pasni_det_m8-eco,period_ns,1.1764
pasni_det_m8-eco,power_mw,60.582
pasni_det_m8-eco,setup_slack_ns,0.045025
pasni_det_m8-eco,synth_cells,71572
pasni_det_m8-eco,timed_endpoints,32585
pasni_det_m8-eco,wire_length_um,718780
pasni_det_m8_fix,bench_cycles_per_bit,2
pasni_det_m8_fix,bench_tentative_latency,6
pasni_det_m8_fix,cell_area_um2,10512.2
pasni_det_m8_fix,core_area_um2,23831
pasni_det_m8_fix,die_area_um2,24869.9
pasni_det_m8_fix,excepted_endpoints,0
pasni_det_m8_fix,exceptions,1
pasni_det_m8_fix,hold_slack_ns,0.014151
pasni_det_m8_fix,period_ns,1.1764
pasni_det_m8_fix,power_mw,60.571
pasni_det_m8_fix,setup_slack_ns,0.044691
pasni_det_m8_fix,synth_cells,71738
pasni_det_m8_fix,timed_endpoints,32565
pasni_det_m8_fix,wire_length_um,718156
pasni_det_metal,bench_cycles_per_bit,2
pasni_det_metal,bench_tentative_latency,6
pasni_det_metal,cell_area_um2,7884.35
pasni_det_metal,core_area_um2,18642.7
pasni_det_metal,die_area_um2,19562.8
pasni_det_metal,excepted_endpoints,0
pasni_det_metal,exceptions,1
pasni_det_metal,hold_slack_ns,0.014221
pasni_det_metal,period_ns,1.1764
pasni_det_metal,power_mw,55.6664
pasni_det_metal,setup_slack_ns,0.050853
pasni_det_metal,synth_cells,52482
pasni_det_metal,timed_endpoints,28220
pasni_det_metal,wire_length_um,439763
