name,figure,value
hbm_dcc,bench_stream_cycles_per_line,2
hbm_dcc,cell_area_um2,14853.7
hbm_dcc,core_area_um2,40223.3
hbm_dcc,die_area_um2,41133.8
hbm_dcc,excepted_endpoints,1980
hbm_dcc,exceptions,41
hbm_dcc,hold_slack_ns,0.010777
hbm_dcc,max_delays_ns,4.4167
hbm_dcc,period_ns,1.25
hbm_dcc,power_mw,115.921
hbm_dcc,setup_slack_ns,0.045761
hbm_dcc,standard_cell_power_mw,8.23069
hbm_dcc,synth_cells,71787
hbm_dcc,timed_endpoints,172691
hbm_dcc,wire_length_um,863852
hbm_dcc_eco1,bench_stream_cycles_per_line,2
hbm_dcc_eco1,cell_area_um2,15121.6
hbm_dcc_eco1,core_area_um2,40223.3
hbm_dcc_eco1,die_area_um2,41133.8
hbm_dcc_eco1,excepted_endpoints,1956
hbm_dcc_eco1,exceptions,41
hbm_dcc_eco1,hold_slack_ns,0.009398
hbm_dcc_eco1,max_delays_ns,4.4167
hbm_dcc_eco1,period_ns,1.25
hbm_dcc_eco1,power_mw,115.963
hbm_dcc_eco1,setup_slack_ns,0.053654
hbm_dcc_eco1,standard_cell_power_mw,8.27077
hbm_dcc_eco1,synth_cells,71699
hbm_dcc_eco1,timed_endpoints,172467
hbm_dcc_eco1,wire_length_um,859316
