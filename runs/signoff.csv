name,figure,value
sdm,bench_frame_ns,320
sdm,cell_area_um2,5011.07
sdm,core_area_um2,22041.8
sdm,die_area_um2,23369.6
sdm,excepted_endpoints,0
sdm,exceptions,1
sdm,hold_slack_ns,0.009578
sdm,period_ns,0.869565
sdm,power_mw,33.6283
sdm,setup_slack_ns,0.062838
sdm,synth_cells,27613
sdm,timed_endpoints,36685
sdm,wire_length_um,208797
sdm_eco,bench_frame_ns,320
sdm_eco,cell_area_um2,5011.44
sdm_eco,core_area_um2,22041.8
sdm_eco,die_area_um2,23369.6
sdm_eco,excepted_endpoints,0
sdm_eco,exceptions,1
sdm_eco,hold_slack_ns,0.009578
sdm_eco,period_ns,0.833333
sdm_eco,power_mw,33.849
sdm_eco,setup_slack_ns,0.026606
sdm_eco,synth_cells,27613
sdm_eco,timed_endpoints,36685
sdm_eco,wire_length_um,208800
sdm_eco2,bench_frame_ns,320
sdm_eco2,cell_area_um2,5065.24
sdm_eco2,core_area_um2,22041.8
sdm_eco2,die_area_um2,23369.6
sdm_eco2,excepted_endpoints,0
sdm_eco2,exceptions,1
sdm_eco2,hold_slack_ns,0.009693
sdm_eco2,period_ns,0.833333
sdm_eco2,power_mw,33.8738
sdm_eco2,setup_slack_ns,0.026634
sdm_eco2,synth_cells,27607
sdm_eco2,timed_endpoints,36798
sdm_eco2,wire_length_um,217336
