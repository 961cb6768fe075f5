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
