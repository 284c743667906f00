# Limestone-EGR build: RTL checks, models, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: ci model flow views views-check signoff"

include model/model.mk
include flow/flow.mk
include flow/scan.mk
include flow/checks.mk
include flow/rc.mk
include flow/handoff.mk
include flow/bench.mk
include ci.mk

# sign-off
# every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks on what both runs wrote, then the worst paths
# and the interface tables for the run records; every step runs, and any
# failure fails the target
SIGNOFF_OUT = build/signoff
# The runs stand on a line of their own, without $(MAKE), so that make -n
# prints them and does not start them (a run empties its folder).
SIGNOFF_FAILED = $(SIGNOFF_OUT)/runs_failed
.PHONY: signoff
signoff: views
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_FAILED); \
	for level in egr_port egr_top; do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || echo $$level >> $(SIGNOFF_FAILED); \
	done
	@failed=0; \
	$(MAKE) --no-print-directory scan-sim || failed=1; \
	$(MAKE) --no-print-directory checks checks-bad XPROP_STAGE=final \
	  CHECK_PORT_SIGNOFF=$(SIGNOFF_OUT)/egr_port CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/egr_top || failed=1; \
	$(MAKE) --no-print-directory floorplan-check floorplan-check-bad || failed=1; \
	$(MAKE) --no-print-directory views-check views-check-bad VIEWS_SIGNOFF=$(SIGNOFF_OUT) || failed=1; \
	$(MAKE) --no-print-directory worst-paths worst-paths-bad \
	  CHECK_PORT_SIGNOFF=$(SIGNOFF_OUT)/egr_port CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/egr_top || failed=1; \
	$(MAKE) --no-print-directory interface-paths interface-paths-bad || failed=1; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: the run failed at $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; failed=1; fi; \
	exit $$failed

# the README's pictures, scaled from the flow's placed pictures
.PHONY: doc-pictures
doc-pictures: egr_port-place egr_top-place
	convert build/egr_top_placed.png -resize 1200x doc/egr_top_placed.png
	convert build/egr_port_placed.png -resize 700x doc/egr_port_placed.png
