# Limestone-EGR build: RTL checks, models, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: ci model flow views signoff"

include model/model.mk
include flow/flow.mk
include flow/scan.mk
include flow/checks.mk
include flow/bench.mk
include flow/antenna.mk
include ci.mk

# hand-off views
# GDS, netlist, parasitics and both modes' constraints of each level, and its
# LEF (with its pin order) and Liberty for each corner
HANDOFF = build/handoff
.PHONY: views
views: flow egr_top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/egr_port $(HANDOFF)/egr_top
	cp build/egr_port/views/egr_port.lef build/egr_port/views/egr_port_*.lib $(HANDOFF)/egr_port/
	cp build/egr_top/views/egr_top.lef build/egr_top/views/egr_top_*.lib $(HANDOFF)/egr_top/
	for level in egr_port egr_top; do \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ && \
	  for corner in slow typ fast; do cp build/$$level/final.$$corner.spef $(HANDOFF)/$$level/$$level.$$corner.spef || exit 1; done || exit 1; \
	done

# sign-off
# every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks; every step runs, and any failure fails the target
SIGNOFF_OUT = build/signoff
.PHONY: signoff
signoff: views
	@failed=0; \
	for level in egr_port egr_top; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim || failed=1; \
	$(MAKE) --no-print-directory checks XPROP_STAGE=final || failed=1; \
	$(MAKE) --no-print-directory antenna-check antenna-check-bad || failed=1; \
	exit $$failed

# the README's pictures, scaled from the flow's placed pictures
.PHONY: doc-pictures
doc-pictures: egr_port-place egr_top-place
	convert build/egr_top_placed.png -resize 1200x doc/egr_top_placed.png
	convert build/egr_port_placed.png -resize 700x doc/egr_port_placed.png
