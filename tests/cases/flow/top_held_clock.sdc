source constraints/egr_top.func.sdc
# a clock input held as well, so it does not count as a held input
set_case_analysis 0 [get_ports tx_clk0]
