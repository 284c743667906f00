include = "signoff/egr_port.limits.toml"
design = "designs/egr_port.json"
name = "egr_port_extra"

[vars]
tree = "build"

[files]
odb = "$tree/egr_port/final.odb"
gds = "$tree/egr_port/final.gds"

# The kit's extra rules on the partition as signed off. Run with --only drc.
[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
