# own checks of the metal-only ECO's tree

ECO_BASE = build
ECO_SIGNOFF = build/signoff
ECO_PORT_SIGNOFF = $(ECO_SIGNOFF)/egr_port_eco
ECO_TOP_SIGNOFF = $(ECO_SIGNOFF)/egr_top_eco
ECO_CHECKS = $(ECO_TREE)/checks
ECO_PORT_SCRIPT = flow/egr_port/metal_eco.tcl
ECO_TOP_SCRIPT = flow/egr_top/metal_eco.tcl

# scan, clock, flat timing, reset and four-state checks with their bad cases
# Release 1.2's reset class map gives class 0 to priority 1, so the
# four-state bad case's unknown class 0 counters show at fe_desc_ready[1].
# The chains are the flow's, and every netlist, extraction and partition view
# is the ECO's. Every step runs, and any failure fails the target.
.PHONY: eco-checks
eco-checks:
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_OUT=$(ECO_TREE)/scan SCAN_TREE=$(ECO_TREE) \
	  SCAN_PORT_STAGE=$(ECO_TREE)/egr_port/final.v SCAN_TOP_STAGE=$(ECO_TREE)/egr_top/final.v || failed=1; \
	$(MAKE) --no-print-directory checks checks-bad CHECK_STAGE=final XPROP_STAGE=final CHECK_OUT=$(ECO_CHECKS) \
	  CHECK_PORT_SIGNOFF=$(ECO_PORT_SIGNOFF) CHECK_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
	  CHECK_PORT_VIEWS=$(ECO_TREE)/egr_port/views XPROP_BAD_OUTPUT='fe_desc_ready\[1\]' || failed=1; \
	echo "eco-checks: $$(( $$(date +%s) - start )) s, $$( [ $$failed = 0 ] && echo passed || echo failed )"; \
	exit $$failed

# spares in use at each level, named by the ECO's scripts, on the ECO's
# routed databases
.PHONY: eco-floorplan-check eco-floorplan-check-bad
eco-floorplan-check:
	@$(MAKE) --no-print-directory floorplan-check CHECK_OUT=$(ECO_CHECKS) FLOORPLAN_TREE=$(ECO_TREE) FLOORPLAN_STAGES=final \
	  FLOORPLAN_PORT_SPARES=$(ECO_PORT_SCRIPT) FLOORPLAN_TOP_SPARES=$(ECO_TOP_SCRIPT)

# a partition whose first unused spare inverter has its input taken off the
# tie net, and the partition checked as if its ECO had used no spare
ECO_FLOORPLAN_BAD = $(ECO_CHECKS)/floorplan/bad
eco-floorplan-check-bad:
	@mkdir -p $(ECO_FLOORPLAN_BAD)
	@FLOORPLAN_GOOD=$(ECO_TREE)/egr_port/final.odb FLOORPLAN_BAD=$(ECO_FLOORPLAN_BAD)/egr_port.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_spare_bad.tcl > $(ECO_FLOORPLAN_BAD)/edit.log 2>&1 || \
	  { tail -5 $(ECO_FLOORPLAN_BAD)/edit.log; exit 1; }
	@spare=$$(sed -n 's/^broken spare //p' $(ECO_FLOORPLAN_BAD)/edit.log); \
	$(EXPECT_FAILURE) $(ECO_FLOORPLAN_BAD)/unused_spare.log "^FAIL floorplan.egr_port.spares.*$$spare/A is not tied" \
	  env FLOORPLAN_LEVEL=egr_port FLOORPLAN_CONFIG=flow/egr_port/config.mk FLOORPLAN_DB=$(ECO_FLOORPLAN_BAD)/egr_port.odb \
	  FLOORPLAN_STAGE=final FLOORPLAN_PENDING=/dev/null FLOORPLAN_SPARES_USED=$(ECO_PORT_SCRIPT) $(FLOORPLAN_CHECK)
	@$(EXPECT_FAILURE) $(ECO_FLOORPLAN_BAD)/no_script.log "^FAIL floorplan.egr_port.spares.*spare_[a-z0-9_]*/[A-Z0-9_]* \(is not tied\|drives a load\)" \
	  env FLOORPLAN_LEVEL=egr_port FLOORPLAN_CONFIG=flow/egr_port/config.mk FLOORPLAN_DB=$(ECO_TREE)/egr_port/final.odb \
	  FLOORPLAN_STAGE=final FLOORPLAN_PENDING=/dev/null $(FLOORPLAN_CHECK)

# the partition cell in the top's stream against the partition's own stream
ECO_STREAM = $(ECO_TREE)/stream
STREAM_COMPARE = $(or $(PYTHON_EXE),python3) scripts/stream_compare.py
.PHONY: eco-stream-check eco-stream-check-bad
eco-stream-check:
	@mkdir -p $(ECO_STREAM)
	@$(STREAM_COMPARE) --top $(ECO_TREE)/egr_top/final.gds --partition $(ECO_TREE)/egr_port/final.gds \
	  --report $(ECO_STREAM)/compare.rpt

# release 1.1's top against the ECO's partition, and the ECO's top against a
# partition stream with one wire taken out
# Before the ECO exists its partition stream is 1.1's, and 1.1's top cannot
# differ from it: ECO_STANDIN=yes then leaves that case out and says so.
ECO_STANDIN =
eco-stream-check-bad:
	@mkdir -p $(ECO_STREAM)/bad
	@$(or $(PYTHON_EXE),python3) tests/cases/stream/remove_shape.py $(ECO_TREE)/egr_port/final.gds \
	  $(ECO_STREAM)/bad/egr_port.gds > $(ECO_STREAM)/bad/remove_shape.log 2>&1 || { cat $(ECO_STREAM)/bad/remove_shape.log; exit 1; }
	@$(EXPECT_FAILURE) $(ECO_STREAM)/bad/removed_wire.log "^FAIL [0-9]* [a-z]* in the top's copy only, in egr_port on 10/0" \
	  $(STREAM_COMPARE) --top $(ECO_TREE)/egr_top/final.gds --partition $(ECO_STREAM)/bad/egr_port.gds \
	  --report $(ECO_STREAM)/bad/removed_wire.rpt
	@if ! cmp -s $(ECO_BASE)/egr_port/final.gds $(ECO_TREE)/egr_port/final.gds; then \
	  $(EXPECT_FAILURE) $(ECO_STREAM)/bad/release_top.log "^FAIL [0-9]* [a-z]* in .* only, in egr_port" \
	    $(STREAM_COMPARE) --top $(ECO_BASE)/egr_top/final.gds --partition $(ECO_TREE)/egr_port/final.gds \
	    --report $(ECO_STREAM)/bad/release_top.rpt; \
	elif [ "$(ECO_STANDIN)" = yes ]; then \
	  echo "release_top: not run, $(ECO_TREE)/egr_port/final.gds is release 1.1's partition stream byte for byte (stand-in)"; \
	else \
	  echo "FAIL release_top: $(ECO_TREE)/egr_port/final.gds is release 1.1's partition stream byte for byte"; exit 1; \
	fi

# every endpoint's slack, release 1.1 against the ECO, each level alone
# Setup is read at the slow corner and hold at the fast one, in both modes,
# with the flow's extraction, the committed constraints and, at the top, the
# same tree's partition views. An endpoint that only the ECO has must match
# ECO_NEW_ENDPOINTS.
ECO_SLACK = $(ECO_TREE)/slack
ECO_SLACK_JOBS = 4
ECO_NEW_ENDPOINTS =
ECO_SLACK_LEVELS = egr_port egr_top
ECO_SLACK_MODES = func shift
ECO_SLACK_SIDES = setup hold
ECO_SLACK_STA = sta -no_init -no_splash -threads 1 -exit scripts/endpoint_slacks.tcl
SLACK_COMPARE = python3 scripts/slack_compare.py --levels $(ECO_SLACK_LEVELS) --modes $(ECO_SLACK_MODES) \
  --sides $(ECO_SLACK_SIDES)

# inputs of TREE (base or eco) and LEVEL: netlist, extraction, partition views
slack_folder = $(if $(filter eco,$(1)),$(ECO_TREE),$(ECO_BASE))/$(2)
slack_netlist = $(call slack_folder,$(1),$(2))/extracted/$(2).v
slack_inputs = CHECK_PORT_NETLIST=$(call slack_netlist,$(1),egr_port) CHECK_TOP_NETLIST=$(call slack_netlist,$(1),egr_top) \
  CHECK_PORT_SPEF=$(call slack_folder,$(1),egr_port)/extracted/egr_port.$(2).spef \
  CHECK_TOP_SPEF=$(call slack_folder,$(1),egr_top)/extracted/egr_top.$(2).spef \
  CHECK_PORT_VIEWS=$(call slack_folder,$(1),egr_port)/views CHECK_PARASITICS="the flow's extraction"

# slacks TREE LEVEL MODE SIDE
define slack_file
$(ECO_SLACK)/$(1)/$(2).$(3).$(4).slacks: $(call slack_netlist,$(1),$(2)) \
  $(call slack_folder,$(1),$(2))/extracted/$(2).$(if $(filter setup,$(4)),slow,fast).spef \
  $(if $(filter egr_top,$(2)),$(call slack_folder,$(1),egr_port)/views/egr_port_$(if $(filter setup,$(4)),slow,fast).lib) \
  constraints/$(2).$(3).sdc scripts/endpoint_slacks.tcl scripts/level_design.tcl
	@mkdir -p $(ECO_SLACK)/$(1)
	@$(call slack_inputs,$(1),$(if $(filter setup,$(4)),slow,fast)) CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_SIDE=$(4) \
	  CHECK_CORNER=$(if $(filter setup,$(4)),slow,fast) CHECK_SLACKS=$$@ $(ECO_SLACK_STA) > $(ECO_SLACK)/$(1)/$(2).$(3).$(4).log 2>&1 || \
	  { grep '^FAIL' $(ECO_SLACK)/$(1)/$(2).$(3).$(4).log || echo "FAIL endpoint_slacks $(1) $(2) $(3) $(4) (log $(ECO_SLACK)/$(1)/$(2).$(3).$(4).log)"; exit 1; }
	@echo "$(1): $$$$(grep '^$(2) $(3) ' $(ECO_SLACK)/$(1)/$(2).$(3).$(4).log)"
endef
ECO_SLACK_FILES = $(foreach tree,base eco,$(foreach level,$(ECO_SLACK_LEVELS),$(foreach mode,$(ECO_SLACK_MODES),\
  $(foreach side,$(ECO_SLACK_SIDES),$(ECO_SLACK)/$(tree)/$(level).$(mode).$(side).slacks))))
$(foreach tree,base eco,$(foreach level,$(ECO_SLACK_LEVELS),$(foreach mode,$(ECO_SLACK_MODES),\
  $(foreach side,$(ECO_SLACK_SIDES),$(eval $(call slack_file,$(tree),$(level),$(mode),$(side)))))))

.PHONY: eco-slack-compare eco-slack-compare-bad
eco-slack-compare:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(ECO_SLACK_JOBS) $(ECO_SLACK_FILES) || exit 1; \
	$(SLACK_COMPARE) --before $(ECO_SLACK)/base --after $(ECO_SLACK)/eco --new $(ECO_NEW_ENDPOINTS) \
	  --out $(ECO_SLACK)/compare.rst; status=$$?; \
	echo "eco-slack-compare: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# the ECO's partition with the net into its worst func setup endpoint made
# 50 times heavier, and the ECO's slacks with one timed endpoint left out
ECO_SLACK_BAD = $(ECO_SLACK)/bad
eco-slack-compare-bad: $(ECO_SLACK)/base/egr_port.func.setup.slacks $(ECO_SLACK)/eco/egr_port.func.setup.slacks
	@rm -rf $(ECO_SLACK_BAD) && mkdir -p $(ECO_SLACK_BAD)/slow $(ECO_SLACK_BAD)/missing
	@grep -v '^#' $(ECO_SLACK)/eco/egr_port.func.setup.slacks | grep -v ' INF$$' | sort -k2 -g | head -1 | cut -d' ' -f1 \
	  > $(ECO_SLACK_BAD)/worst_pin
	@python3 tests/cases/slack/slow_net.py $(ECO_TREE)/egr_port/extracted/egr_port.slow.spef \
	  $(ECO_SLACK_BAD)/egr_port.slow.spef --pin "$$(cat $(ECO_SLACK_BAD)/worst_pin)" --factor 50
	@$(call slack_inputs,eco,slow) CHECK_PORT_SPEF=$(ECO_SLACK_BAD)/egr_port.slow.spef CHECK_LEVEL=egr_port CHECK_MODE=func \
	  CHECK_SIDE=setup CHECK_CORNER=slow CHECK_SLACKS=$(ECO_SLACK_BAD)/slow/egr_port.func.setup.slacks $(ECO_SLACK_STA) \
	  > $(ECO_SLACK_BAD)/slow/egr_port.func.setup.log 2>&1 || { tail -5 $(ECO_SLACK_BAD)/slow/egr_port.func.setup.log; exit 1; }
	@$(EXPECT_FAILURE) $(ECO_SLACK_BAD)/slowed_net.log "^FAIL slack_compare egr_port func setup (slow): [0-9]* negative slacks\? after" \
	  $(SLACK_COMPARE) --levels egr_port --modes func --sides setup --before $(ECO_SLACK)/base --after $(ECO_SLACK_BAD)/slow \
	  --out $(ECO_SLACK_BAD)/slowed_net.rst
	@awk -v pin="$$(cat $(ECO_SLACK_BAD)/worst_pin)" '$$1 != pin' $(ECO_SLACK)/eco/egr_port.func.setup.slacks \
	  > $(ECO_SLACK_BAD)/missing/egr_port.func.setup.slacks
	@$(EXPECT_FAILURE) $(ECO_SLACK_BAD)/missing_endpoint.log "^FAIL slack_compare egr_port func setup (slow): 1 endpoint only before" \
	  $(SLACK_COMPARE) --levels egr_port --modes func --sides setup --before $(ECO_SLACK)/base --after $(ECO_SLACK_BAD)/missing \
	  --out $(ECO_SLACK_BAD)/missing_endpoint.rst

# hand-off views of the ECO's tree, as make views writes them for the
# release it starts from, and their read-back against the ECO's sign-off
# runs; ECO_VIEWS_AFTER names the targets that write the tree, if any
ECO_HANDOFF = $(ECO_TREE)/handoff
ECO_VIEWS_AFTER =
ECO_VIEWS = HANDOFF=$(ECO_HANDOFF) HANDOFF_TREE=$(ECO_TREE) HANDOFF_METAL_ECO=yes HANDOFF_FLOW='$(ECO_VIEWS_AFTER)'
.PHONY: eco-views eco-views-check eco-views-check-bad
eco-views:
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

ECO_VIEWS_CHECK = $(ECO_VIEWS) VIEWS_CHECK=$(ECO_TREE)/handoff_check VIEWS_SIGNOFF=$(ECO_SIGNOFF) \
  VIEWS_SIGNOFF_SUFFIX=_eco VIEWS_WRONG_SPEF=$(ECO_TREE)/egr_port/extracted/egr_port.typ.spef
eco-views-check:
	@$(MAKE) --no-print-directory views-check $(ECO_VIEWS_CHECK)

eco-views-check-bad:
	@$(MAKE) --no-print-directory views-check-bad $(ECO_VIEWS_CHECK)
