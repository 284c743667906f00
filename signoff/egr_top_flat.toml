include = "signoff/egr_top.limits.toml"
design = "design.json"
name = "egr_top_flat"

# release 1.1 by default, the ECO tree with -D tree=build/eco
[vars]
tree = "build"

[files]
odb = "$tree/egr_top/final.odb"
gds = "$tree/egr_top/final.gds"

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells: with them the top's drc had not ended after 2 h 47 min.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition's cell is read from the top's own stream. No run of the
# partition has judged that file, so drc checks all four partitions inside
# the top, and only the kit's memories stay black boxes. Run with --only drc.
[[macro]]
name = "egr_port"
gds = "$tree/egr_top/final.gds"
