name,figure,value
egr_port,bench_cycles,33390
egr_port,bench_desc_to_preamble_cycles,17
egr_port,bench_line_busy_pct,99.99
egr_port,cell_area_um2,317230
egr_port,core_area_um2,840267
egr_port,die_area_um2,855958
egr_port,excepted_endpoints,243
egr_port,exceptions,19
egr_port,hold_slack_ns,0.140996
egr_port,max_delays_ns,25.999
egr_port,multicycles,3
egr_port,period_ns,8
egr_port,power_mw,20.2176
egr_port,setup_slack_ns,0.041231
egr_port,synth_cells,11818
egr_port,timed_endpoints,13373
egr_port,wire_length_um,834417
egr_port_eco,bench_cycles,33245
egr_port_eco,bench_desc_to_preamble_cycles,17
egr_port_eco,bench_line_busy_pct,99.99
egr_port_eco,cell_area_um2,317230
egr_port_eco,core_area_um2,840267
egr_port_eco,die_area_um2,855958
egr_port_eco,excepted_endpoints,243
egr_port_eco,exceptions,19
egr_port_eco,hold_slack_ns,0.140996
egr_port_eco,max_delays_ns,25.999
egr_port_eco,multicycles,3
egr_port_eco,period_ns,8
egr_port_eco,power_mw,19.7519
egr_port_eco,setup_slack_ns,0.038562
egr_port_eco,synth_cells,11818
egr_port_eco,timed_endpoints,13373
egr_port_eco,wire_length_um,836039
egr_top,bench_cycles,33390
egr_top,bench_desc_to_preamble_cycles,17
egr_top,bench_line_busy_pct,99.99
egr_top,cell_area_um2,218652
egr_top,core_area_um2,4.54457e+06
egr_top,die_area_um2,4.59844e+06
egr_top,die_aspect_ratio,3.99016
egr_top,excepted_endpoints,267
egr_top,exceptions,20
egr_top,hold_slack_ns,0.030701
egr_top,max_delays_ns,14
egr_top,period_ns,8
egr_top,power_mw,101.687
egr_top,setup_slack_ns,0.137887
egr_top,synth_cells,6536
egr_top,timed_endpoints,10749
egr_top,wire_length_um,1.49637e+06
egr_top_eco,bench_cycles,33245
egr_top_eco,bench_desc_to_preamble_cycles,17
egr_top_eco,bench_line_busy_pct,99.99
egr_top_eco,cell_area_um2,218652
egr_top_eco,core_area_um2,4.54457e+06
egr_top_eco,die_area_um2,4.59844e+06
egr_top_eco,die_aspect_ratio,3.99016
egr_top_eco,excepted_endpoints,267
egr_top_eco,exceptions,20
egr_top_eco,hold_slack_ns,0.031429
egr_top_eco,max_delays_ns,14
egr_top_eco,period_ns,8
egr_top_eco,power_mw,99.8117
egr_top_eco,setup_slack_ns,0.137457
egr_top_eco,synth_cells,6537
egr_top_eco,timed_endpoints,10749
egr_top_eco,wire_length_um,1.49692e+06
