include = "signoff/egr_top.toml"
name = "egr_top_density"

# The kit's density rules read the whole stream, the four partitions with
# the top. Run with --only drc.
[decks]
density = true
