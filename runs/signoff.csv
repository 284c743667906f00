name,figure,value
egr_port,bench_cycles,33390
egr_port,bench_desc_to_preamble_cycles,17
egr_port,bench_line_busy_pct,99.99
egr_port,cell_area_um2,314934
egr_port,core_area_um2,840267
egr_port,die_area_um2,855958
egr_port,excepted_endpoints,242
egr_port,exceptions,19
egr_port,hold_slack_ns,0.115478
egr_port,max_delays_ns,25.999
egr_port,multicycles,3
egr_port,period_ns,8
egr_port,power_mw,20.0619
egr_port,setup_slack_ns,0.045744
egr_port,synth_cells,11818
egr_port,timed_endpoints,13372
egr_port,wire_length_um,831746
