include = "signoff/egr_top.limits.toml"
design = "design.json"
name = "egr_top_flat_extra"

# The extra rules run mostly on one core. The release 1.1 top with the
# partitions as black boxes had not ended after 2 h 47 min; this run's time
# on release 1.3's filled layouts sets the patience (runs/drc-extra.rst).
patience = 12

# The whole block's flat drc with the kit's extra rules, in a configuration
# and folder of its own, outside make signoff (make extra-rules-flat).
[vars]
tree = "build"

[files]
odb = "$tree/egr_top/final.odb"
gds = "$tree/egr_top/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition's cell is read from the top's own stream, so drc checks all
# four partitions inside the top. Run with --only drc.
[[macro]]
name = "egr_port"
gds = "$tree/egr_top/final.gds"
