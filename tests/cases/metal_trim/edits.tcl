# spare_test_nand2_0/A taken onto logic_net, its B left tied
metal_eco::connect [metal_eco::use_spare spare_test_nand2_0/A] [metal_eco::net logic_net]
