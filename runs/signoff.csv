name,figure,value
sdm,bench_frame_ns,320
sdm,cell_area_um2,5094
sdm,core_area_um2,22041.8
sdm,die_area_um2,23369.6
sdm,excepted_endpoints,0
sdm,exceptions,1
sdm,hold_slack_ns,0.007252
sdm,period_ns,0.869565
sdm,power_mw,33.4493
sdm,setup_slack_ns,0.062086
sdm,synth_cells,28134
sdm,timed_endpoints,36803
sdm,wire_length_um,204718
sdm_eco,bench_frame_ns,320
sdm_eco,cell_area_um2,5094.51
sdm_eco,core_area_um2,22041.8
sdm_eco,die_area_um2,23369.6
sdm_eco,excepted_endpoints,0
sdm_eco,exceptions,1
sdm_eco,hold_slack_ns,0.007537
sdm_eco,period_ns,0.833333
sdm_eco,power_mw,33.6661
sdm_eco,setup_slack_ns,0.025854
sdm_eco,synth_cells,28134
sdm_eco,timed_endpoints,36803
sdm_eco,wire_length_um,204727
