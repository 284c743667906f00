source constraints/egr_top.func.sdc
unset_case_analysis [get_ports scan_clk]
