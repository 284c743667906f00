# release 1.2: a metal-only change of release 1.1's routed databases
# Release 1.1 is rebuilt by the stages of flow.mk from its own sources and
# checked against its manifest. The change then works in a tree of its own,
# and everything built on the partition there reads the changed partition.

ECO_TREE = build/eco
ECO_MANIFEST = runs/release-1.1.rst
ECO_LEVELS = egr_port egr_top

# orfs in the change's tree: LEVEL TARGETS
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(ECO_TREE)/$(1)/orfs \
  FLOW_LIB_DIR=$(CURDIR)/flow/lib NUM_CORES=$(FLOW_CORES) $(ECO_SETTINGS_$(1)) $(2)
eco_run = $(call eco_orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/$(2) RUN_LOG_NAME_STEM=$(3) $(4))
eco_results = $(ECO_TREE)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
eco_logs = $(ECO_TREE)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base

# the top is built on the changed partition's views and stream
ECO_TOP_SRAMS = $(shell sed -n 's/^export SRAMS = //p' flow/egr_top/config.mk)
ECO_SETTINGS_egr_top = PORT_VIEWS=$(CURDIR)/$(ECO_TREE)/egr_port/views \
  "ADDITIONAL_GDS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(ECO_TOP_SRAMS).gds $(CURDIR)/$(ECO_TREE)/egr_port/final.gds"

# release 1.1 as built here against its manifest's netlists and DEF
.PHONY: eco-base-check eco-base-compare eco-base-check-bad
eco-base-check: egr_port-extract egr_top-extract
	@$(MAKE) --no-print-directory eco-base-compare

eco-base-compare:
	@failed=0; for level in $(ECO_LEVELS); do for kind in v def; do \
	  file=$$level/$$level.$$kind; \
	  expected=$$(grep -E "^ +[0-9a-f]{64}  $$file\$$" $(ECO_MANIFEST) | awk '{print $$1}'); \
	  built=$$(sha256sum build/$$level/extracted/$$level.$$kind | cut -d' ' -f1); \
	  if [ -z "$$expected" ]; then echo "FAIL eco-base-check: $$file is not in $(ECO_MANIFEST)"; failed=1; \
	  elif [ "$$expected" != "$$built" ]; then echo "FAIL eco-base-check: $$file is $$built, the release has $$expected"; failed=1; \
	  else echo "PASS eco-base-check: $$file $$built"; fi; \
	done; done; exit $$failed

# a manifest whose top DEF checksum has its first digit changed
eco-base-check-bad:
	@mkdir -p $(ECO_TREE)/bad
	@awk '$$2 == "egr_top/egr_top.def" { digit = index("0123456789abcdef", substr($$1, 1, 1)) % 16; \
	  sub(/[0-9a-f]/, substr("0123456789abcdef", digit + 1, 1)) } { print }' $(ECO_MANIFEST) > $(ECO_TREE)/bad/manifest.rst
	@! cmp -s $(ECO_MANIFEST) $(ECO_TREE)/bad/manifest.rst
	@$(EXPECT_FAILURE) $(ECO_TREE)/bad/manifest.log "FAIL eco-base-check: egr_top/egr_top.def is [0-9a-f]*, the release has [0-9a-f]*" \
	  $(MAKE) --no-print-directory eco-base-compare ECO_MANIFEST=$(ECO_TREE)/bad/manifest.rst

# the change LEVEL: edits, routing of the changed nets, fill, final netlist
# and stream
define eco_level
.PHONY: $(1)-metal-eco
$(1)-metal-eco: eco-base-check $(1)-fill-rules $(2)
	@mkdir -p $(ECO_TREE)/$(1)
	@$(FLOW_STAMP) $(ECO_TREE)/$(1)/stamps/metal-eco build/$(1)/final.odb build/$(1)/fill.json $(3) \
	  flow/$(1)/metal_eco.tcl flow/lib/spares.tcl flow/lib/metal_eco.tcl flow/lib/metal_eco_trim.py flow/lib/metal_eco_route.py \
	  flow/lib/metal_eco_merge.py flow/lib/metal_eco_wires.py flow/lib/metal_eco_final.tcl -- bash -c '\
	  out=$(CURDIR)/$(ECO_TREE)/$(1) && \
	  $(call eco_run,$(1),metal_eco.tcl,7_1_edit,ECO_START_DB=$(CURDIR)/build/$(1)/final.odb \
	    ECO_EDITS=$(CURDIR)/flow/$(1)/metal_eco.tcl ECO_OUT=$$$$out) && \
	  $(call eco_run,$(1),metal_eco_trim.py,7_2_trim,ECO_OUT=$$$$out) && \
	  $(call eco_run,$(1),metal_eco_route.py,7_3_route,ECO_OUT=$$$$out) && \
	  $(call eco_run,$(1),metal_eco_merge.py,7_4_merge,ECO_OUT=$$$$out FILL_CONFIG=$(CURDIR)/build/$(1)/fill.json) && \
	  $(call eco_run,$(1),metal_eco_final.tcl,7_5_final,ECO_OUT=$$$$out FILL_CONFIG=$(CURDIR)/build/$(1)/fill.json) && \
	  cp $$$$out/final.odb $(call eco_results,$(1))/6_final.odb && \
	  cp $$$$out/final.def $(call eco_results,$(1))/6_final.def && \
	  $(call eco_orfs,$(1),do-gds) && cp $(call eco_results,$(1))/6_final.gds $$$$out/final.gds'
endef

$(eval $(call eco_level,egr_port,,))
$(eval $(call eco_level,egr_top,egr_port-eco-views,$(ECO_TREE)/egr_port/final.gds $(ECO_TREE)/egr_port/views/egr_port.lef))

# the patched RTL synthesized by the flow's own synthesis, for equivalence
define eco_synth
.PHONY: $(1)-eco-synth
$(1)-eco-synth: eco-src $(2)
	@mkdir -p $(ECO_TREE)/$(1)
	@$(FLOW_STAMP) $(ECO_TREE)/$(1)/stamps/synth $(ECO_TREE)/stamps/src $(3) -- bash -c '\
	  $(call eco_orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth VERILOG_FILES="$(4)") && \
	  cp $(call eco_results,$(1))/1_2_yosys.v $(ECO_TREE)/$(1)/synth.v'
endef

ECO_PORT_RTL = $(filter-out %/egr_top.sv,$(addprefix $(CURDIR)/$(ECO_TREE)/src/,$(PORT_RTL)))
ECO_TOP_RTL = $(filter-out %/egr_port.sv,$(addprefix $(CURDIR)/$(ECO_TREE)/src/,$(TOP_RTL))) \
  $(CURDIR)/build/egr_top/egr_port_ports.sv
$(eval $(call eco_synth,egr_port,,$(PORT_CONFIG),$(ECO_PORT_RTL)))
$(eval $(call eco_synth,egr_top,egr_port-eco-views build/egr_top/egr_port_ports.sv,$(TOP_CONFIG) \
  $(ECO_TREE)/egr_port/views/egr_port_slow.lib,$(ECO_TOP_RTL)))

# the changed level's parasitics and views, one session a corner, as
# flow.mk writes release 1.1's
define eco_views
.PHONY: $(1)-eco-views
$(1)-eco-views: $(1)-metal-eco
	@$$(FLOW_STAMP) $(ECO_TREE)/$(1)/stamps/views $(ECO_TREE)/$(1)/stamps/metal-eco flow/lib/extract.tcl \
	  flow/lib/cut_resistance.tcl flow/lib/views.tcl constraints/$(1).flow.sdc constraints/$(1).func.sdc -- bash -c '\
	  out=$(CURDIR)/$(ECO_TREE)/$(1) && mkdir -p $$$$out/extracted $$$$out/views && \
	  $$(call eco_run,$(1),extract.tcl,7_6_extract,FLOW_DB=$$$$out/final.odb FLOW_EXTRACTED=$$$$out/extracted) && \
	  sed "/^set_driving_cell /d" constraints/$(1).func.sdc > $$$$out/views/$(1).views.sdc && \
	  for corner in slow typ fast; do \
	    $$(call eco_run,$(1),views.tcl,7_7_views_$$$$corner,FLOW_DB=$$$$out/final.odb \
	      FLOW_SPEF=$$$$out/extracted/$(1).$$$$corner.spef FLOW_SDC=$(CURDIR)/constraints/$(1).flow.sdc \
	      FLOW_FUNC_SDC=$$$$out/views/$(1).views.sdc FLOW_VIEWS=$$$$out/views CORNERS=$$$$corner) || exit 1; \
	  done'
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_views,$(level))))
