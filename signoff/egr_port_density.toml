include = "signoff/egr_port.toml"
name = "egr_port_density"

# The kit's density rules on the partition as signed off. Run with --only drc.
[decks]
density = true
