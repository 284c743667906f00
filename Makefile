# Limestone-EGR build: RTL checks, models, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "targets: ci model test flow signoff views"

include model/model.mk
include flow/flow.mk
include flow/scan.mk
include ci.mk

# the README's pictures, scaled from the flow's placed pictures
.PHONY: doc-pictures
doc-pictures: egr_port-place egr_top-place
	convert build/egr_top_placed.png -resize 1200x doc/egr_top_placed.png
	convert build/egr_port_placed.png -resize 700x doc/egr_port_placed.png
