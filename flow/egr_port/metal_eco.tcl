# release 1.2: CLASS_MAP and the map in use reset to 0x00FA_C681
# Bits 0 and 3 of both registers flip their reset value. Each keeps its
# flip-flop and stores the inverse through two inverting spares of its
# unit's cluster: inverters, and NOR2 gates whose other input stays tied
# low. Of those, only inputs that end a branch of their tie net are taken,
# so that cutting them off leaves no tie metal over the pin, and each is the
# nearest such one to the flip-flop or to its loads.
metal_eco::invert_register {u_regs/class_map\[0\]$_DFFE_PN0P_} spare_regs_nor2_1/A spare_regs_inv_1/A u_regs/class_map_eco_0
metal_eco::invert_register {u_regs/class_map\[3\]$_DFFE_PN1P_} spare_regs_nor2_0/A spare_regs_inv_2/A u_regs/class_map_eco_3
metal_eco::invert_register {u_intake/active_map\[0\]$_DFFE_PN0P_} spare_intake_nor2_0/A spare_intake_inv_0/A u_intake/active_map_eco_0
metal_eco::invert_register {u_intake/active_map\[3\]$_DFFE_PN1P_} spare_intake_nor2_1/B spare_intake_inv_2/A u_intake/active_map_eco_3
