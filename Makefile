# Limestone-EGR build: RTL checks, models, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: ci model flow views views-check signoff"

include model/model.mk
include flow/flow.mk
include flow/scan.mk
include flow/checks.mk
include flow/antenna.mk
include flow/handoff.mk
include ci.mk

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
	$(MAKE) --no-print-directory views-check views-check-bad VIEWS_SIGNOFF=$(SIGNOFF_OUT) || failed=1; \
	exit $$failed

# the README's pictures, scaled from the flow's placed pictures
.PHONY: doc-pictures
doc-pictures: egr_port-place egr_top-place
	convert build/egr_top_placed.png -resize 1200x doc/egr_top_placed.png
	convert build/egr_port_placed.png -resize 700x doc/egr_port_placed.png
