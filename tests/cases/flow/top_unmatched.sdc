source constraints/egr_top.func.sdc
set_false_path -from [get_ports desc_index]
