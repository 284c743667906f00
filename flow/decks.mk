# the whole block's flat drc, density and the kit's extra rules, outside ci
# and the sign-off target

# TREE is the folder that holds both levels' final databases
TREE ?= build
DECKS_OUT ?= $(TREE)/decks
DRC_FLAT_CORES ?= 8
DECKS_CORES ?= 4

# The runs stand on a line of their own, so that make -n prints them and does
# not start them (a run empties its folder).
.PHONY: drc-flat
drc-flat:
	signoff run signoff/egr_top_flat.toml -D tree=$(TREE) --only drc -j $(DRC_FLAT_CORES) --out $(DECKS_OUT)/egr_top_flat

# on the signed-off layouts of build/
.PHONY: density density-egr_port density-egr_top
density: density-egr_port density-egr_top

density-egr_port density-egr_top: density-%:
	signoff run signoff/$*_density.toml --only drc -j $(DECKS_CORES) --out build/decks/$*_density

.PHONY: extra-rules
extra-rules:
	signoff run signoff/egr_port_extra.toml --only drc -j $(DECKS_CORES) --out build/decks/egr_port_extra
