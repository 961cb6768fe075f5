name,figure,value
cobija_bf,bench_detection_cycles,1648
cobija_bf,cell_area_um2,8291.94
cobija_bf,core_area_um2,32256.9
cobija_bf,die_area_um2,33827.8
cobija_bf,excepted_endpoints,9501
cobija_bf,exceptions,15
cobija_bf,hold_slack_ns,0.007931
cobija_bf,max_delays_ns,0.943
cobija_bf,period_ns,0.943
cobija_bf,power_mw,61.1322
cobija_bf,setup_slack_ns,0.080561
cobija_bf,synth_cells,50137
cobija_bf,timed_endpoints,44657
cobija_bf,wire_length_um,417666
cobija_bf_1200,bench_detection_cycles,1648
cobija_bf_1200,cell_area_um2,8543.09
cobija_bf_1200,core_area_um2,32256.9
cobija_bf_1200,die_area_um2,33827.8
cobija_bf_1200,excepted_endpoints,9504
cobija_bf_1200,exceptions,15
cobija_bf_1200,hold_slack_ns,0.010529
cobija_bf_1200,max_delays_ns,0.833
cobija_bf_1200,period_ns,0.833
cobija_bf_1200,power_mw,68.7804
cobija_bf_1200,setup_slack_ns,0.030953
cobija_bf_1200,synth_cells,50828
cobija_bf_1200,timed_endpoints,44674
cobija_bf_1200,wire_length_um,440715
cobija_bf_2_1,bench_detection_cycles,1648
cobija_bf_2_1,cell_area_um2,8546.05
cobija_bf_2_1,core_area_um2,32256.9
cobija_bf_2_1,die_area_um2,33827.8
cobija_bf_2_1,excepted_endpoints,9504
cobija_bf_2_1,exceptions,15
cobija_bf_2_1,hold_slack_ns,0.010529
cobija_bf_2_1,max_delays_ns,0.833
cobija_bf_2_1,period_ns,0.833
cobija_bf_2_1,power_mw,68.7884
cobija_bf_2_1,setup_slack_ns,0.030536
cobija_bf_2_1,synth_cells,50608
cobija_bf_2_1,timed_endpoints,44674
cobija_bf_2_1,wire_length_um,442566
cobija_bf_2_2,bench_detection_cycles,1648
cobija_bf_2_2,cell_area_um2,8409.41
cobija_bf_2_2,core_area_um2,32256.9
cobija_bf_2_2,die_area_um2,33827.8
cobija_bf_2_2,excepted_endpoints,9504
cobija_bf_2_2,exceptions,15
cobija_bf_2_2,hold_slack_ns,0.010975
cobija_bf_2_2,max_delays_ns,0.833
cobija_bf_2_2,period_ns,0.833
cobija_bf_2_2,power_mw,44.4515
cobija_bf_2_2,setup_slack_ns,0.022007
cobija_bf_2_2,synth_cells,50779
cobija_bf_2_2,timed_endpoints,44690
cobija_bf_2_2,wire_length_um,432463
cobija_bf_2_3,bench_detection_cycles,1648
cobija_bf_2_3,cell_area_um2,8488.49
cobija_bf_2_3,core_area_um2,32256.9
cobija_bf_2_3,die_area_um2,33827.8
cobija_bf_2_3,excepted_endpoints,9512
cobija_bf_2_3,exceptions,15
cobija_bf_2_3,hold_slack_ns,0.011544
cobija_bf_2_3,max_delays_ns,0.833
cobija_bf_2_3,period_ns,0.833
cobija_bf_2_3,power_mw,44.6985
cobija_bf_2_3,setup_slack_ns,0.022735
cobija_bf_2_3,synth_cells,50689
cobija_bf_2_3,timed_endpoints,44690
cobija_bf_2_3,wire_length_um,423774
cobija_bf_2_4,bench_detection_cycles,1648
cobija_bf_2_4,cell_area_um2,8488.49
cobija_bf_2_4,core_area_um2,32256.9
cobija_bf_2_4,die_area_um2,33827.8
cobija_bf_2_4,excepted_endpoints,9516
cobija_bf_2_4,exceptions,15
cobija_bf_2_4,hold_slack_ns,0.011559
cobija_bf_2_4,max_delays_ns,0.833
cobija_bf_2_4,period_ns,0.833
cobija_bf_2_4,power_mw,44.699
cobija_bf_2_4,setup_slack_ns,0.018426
cobija_bf_2_4,synth_cells,52681
cobija_bf_2_4,timed_endpoints,44700
cobija_bf_2_4,wire_length_um,424172
cobija_bf_2_5,bench_detection_cycles,1648
cobija_bf_2_5,cell_area_um2,8488.49
cobija_bf_2_5,core_area_um2,32256.9
cobija_bf_2_5,die_area_um2,33827.8
cobija_bf_2_5,excepted_endpoints,9516
cobija_bf_2_5,exceptions,15
cobija_bf_2_5,hold_slack_ns,0.011559
cobija_bf_2_5,max_delays_ns,0.833
cobija_bf_2_5,period_ns,0.833
cobija_bf_2_5,power_mw,44.6994
cobija_bf_2_5,setup_slack_ns,0.017007
cobija_bf_2_5,synth_cells,51273
cobija_bf_2_5,timed_endpoints,44702
cobija_bf_2_5,wire_length_um,424353
cobija_bf_2_6,bench_detection_cycles,1648
cobija_bf_2_6,cell_area_um2,8488.49
cobija_bf_2_6,core_area_um2,32256.9
cobija_bf_2_6,die_area_um2,33827.8
cobija_bf_2_6,excepted_endpoints,9516
cobija_bf_2_6,exceptions,15
cobija_bf_2_6,hold_slack_ns,0.011558
cobija_bf_2_6,max_delays_ns,0.833
cobija_bf_2_6,period_ns,0.833
cobija_bf_2_6,power_mw,44.6998
cobija_bf_2_6,setup_slack_ns,0.017007
cobija_bf_2_6,synth_cells,52784
cobija_bf_2_6,timed_endpoints,44707
cobija_bf_2_6,wire_length_um,424525
cobija_bf_eco1,bench_detection_cycles,1648
cobija_bf_eco1,cell_area_um2,8317.04
cobija_bf_eco1,core_area_um2,32256.9
cobija_bf_eco1,die_area_um2,33827.8
cobija_bf_eco1,excepted_endpoints,9501
cobija_bf_eco1,exceptions,15
cobija_bf_eco1,hold_slack_ns,0.007931
cobija_bf_eco1,max_delays_ns,0.943
cobija_bf_eco1,period_ns,0.943
cobija_bf_eco1,power_mw,61.144
cobija_bf_eco1,setup_slack_ns,0.080598
cobija_bf_eco1,synth_cells,50116
cobija_bf_eco1,timed_endpoints,44665
cobija_bf_eco1,wire_length_um,419908
