name,figure,value
egr_port,bench_cycles,33245
egr_port,bench_desc_to_preamble_cycles,17
egr_port,bench_line_busy_pct,99.99
egr_port,cell_area_um2,302800
egr_port,core_area_um2,840267
egr_port,die_area_um2,855958
egr_port,excepted_endpoints,242
egr_port,exceptions,19
egr_port,hold_slack_ns,0.129709
egr_port,max_delays_ns,25.999
egr_port,multicycles,3
egr_port,period_ns,8
egr_port,power_mw,7.97362
egr_port,setup_slack_ns,0.254533
egr_port,synth_cells,10924
egr_port,timed_endpoints,13731
egr_port,wire_length_um,796534
egr_top,bench_cycles,33245
egr_top,bench_desc_to_preamble_cycles,17
egr_top,bench_line_busy_pct,99.99
egr_top,cell_area_um2,239018
egr_top,core_area_um2,4.54457e+06
egr_top,die_area_um2,4.59844e+06
egr_top,die_aspect_ratio,3.99016
egr_top,excepted_endpoints,259
egr_top,exceptions,20
egr_top,hold_slack_ns,0.081568
egr_top,max_delays_ns,14
egr_top,period_ns,8
egr_top,power_mw,44.2001
egr_top,setup_slack_ns,0.201345
egr_top,synth_cells,5004
egr_top,timed_endpoints,10816
egr_top,wire_length_um,1.51127e+06
