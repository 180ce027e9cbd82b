name,figure,value
sdm,bench_frame_ns,320
sdm,cell_area_um2,5012.25
sdm,core_area_um2,22041.8
sdm,die_area_um2,23369.6
sdm,excepted_endpoints,0
sdm,exceptions,1
sdm,hold_slack_ns,0.009443
sdm,period_ns,0.869565
sdm,power_mw,33.6433
sdm,setup_slack_ns,0.062758
sdm,synth_cells,27156
sdm,timed_endpoints,36447
sdm,wire_length_um,203055
sdm_eco,bench_frame_ns,320
sdm_eco,cell_area_um2,5013.27
sdm_eco,core_area_um2,22041.8
sdm_eco,die_area_um2,23369.6
sdm_eco,excepted_endpoints,0
sdm_eco,exceptions,1
sdm_eco,hold_slack_ns,0.010015
sdm_eco,period_ns,0.833333
sdm_eco,power_mw,33.8685
sdm_eco,setup_slack_ns,0.026526
sdm_eco,synth_cells,27156
sdm_eco,timed_endpoints,36447
sdm_eco,wire_length_um,203072
