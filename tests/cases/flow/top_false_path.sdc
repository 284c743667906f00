source constraints/egr_top.func.sdc
# an endpoint with a functional check but no timed path
set_false_path -setup -to [get_pins u_port0/desc_addr*]
