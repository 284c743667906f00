# hand-off views

HANDOFF = build/handoff
HANDOFF_LEVELS = egr_port egr_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast

# the level folders that the views are copied from
# A metal-only ECO's tree (HANDOFF_METAL_ECO = yes) has no stamps, so each
# copy waits for its file. Its flow sessions keep their logs in the tree,
# and its top reads the tree's partition views.
HANDOFF_TREE = build
HANDOFF_METAL_ECO =
HANDOFF_FLOW = egr_port-gds egr_top-gds egr_port-views egr_top-views
ifeq ($(HANDOFF_METAL_ECO),yes)
handoff_after = $(HANDOFF_TREE)/$(1)/$(3)
handoff_netlist = $(HANDOFF_TREE)/$(1)/extracted/$(1).$(2)
handoff_settings = WORK_HOME=$(CURDIR)/$(HANDOFF_TREE)/$(1)/orfs PORT_VIEWS=$(CURDIR)/$(HANDOFF_TREE)/egr_port/views
else
handoff_after = $(HANDOFF_TREE)/$(1)/stamps/$(2)
handoff_netlist = $(HANDOFF_TREE)/$(1)/extracted/$(1).$(2)
handoff_settings =
endif

# files of one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .def .lef .pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib .$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# copies LEVEL
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_after,$(1),gds,final.gds)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_TREE)/$(1)/final.gds $$@

$(foreach kind,v def,$(HANDOFF)/$(1)/$(1).$(kind)): $(HANDOFF)/$(1)/$(1).%: $(call handoff_after,$(1),extract,extracted/$(1).%)
	@mkdir -p $$(dir $$@)
	cp $(call handoff_netlist,$(1),$$*) $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).spef): \
  $(HANDOFF)/$(1)/%: $(call handoff_after,$(1),extract,extracted/%)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_TREE)/$(1)/extracted/$$* $$@

$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): \
  $(HANDOFF)/$(1)/%: $(call handoff_after,$(1),views,views/%)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_TREE)/$(1)/views/$$* $$@

$(HANDOFF)/$(1)/$(1).pins.csv: $(call handoff_after,$(1),final,final.odb) flow/lib/pin_order.tcl
	@mkdir -p $$(dir $$@)
	@$(call flow_run,$(1),pin_order.tcl,6_9_pin_order,FLOW_DB=$(CURDIR)/$(HANDOFF_TREE)/$(1)/final.odb \
	  FLOW_PIN_ORDER=$(CURDIR)/$$@ $(call handoff_settings,$(1))) \
	  > $(HANDOFF_TREE)/$(1)/pin_order.log 2>&1 || { tail -n 5 $(HANDOFF_TREE)/$(1)/pin_order.log; exit 1; }
	@grep edge: $(HANDOFF_TREE)/$(1)/pin_order.log
endef

# constraints LEVEL MODE CORNER: the committed constraints as sign-off reads
# them on the routed level, with every port budget written out as a number
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: $(call handoff_after,$(1),extract,extracted/$(1).$(3).spef) \
  $(call handoff_after,$(1),views,final.odb) constraints/$(1).$(2).sdc flow/lib/handoff_sdc.tcl
	@mkdir -p $$(dir $$@)
	@$(call flow_run,$(1),handoff_sdc.tcl,6_9_sdc_$(2)_$(3),FLOW_DB=$(CURDIR)/$(HANDOFF_TREE)/$(1)/final.odb \
	  FLOW_EXTRACTED=$(CURDIR)/$(HANDOFF_TREE)/$(1)/extracted FLOW_MODE=$(2) FLOW_CORNER=$(3) FLOW_PROJECT=$(CURDIR) \
	  FLOW_HANDOFF_SDC=$(CURDIR)/$$@ $(call handoff_settings,$(1))) > $(HANDOFF_TREE)/$(1)/handoff_sdc_$(2)_$(3).log 2>&1 || \
	  { rm -f $$@; tail -n 5 $(HANDOFF_TREE)/$(1)/handoff_sdc_$(2)_$(3).log; exit 1; }
	@echo "$$@: $$$$(grep -h '^worst slack' $(HANDOFF_TREE)/$(1)/handoff_sdc_$(2)_$(3).log | tr '\n' ' ')"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# the manifest names the commit and any change to it that the checkout held
.PHONY: views
views: $(HANDOFF_FLOW)
	@$(MAKE) --no-print-directory $(HANDOFF_FILES)
	@find $(HANDOFF) -type f $(foreach file,$(HANDOFF_FILES) $(HANDOFF)/MANIFEST,! -path $(file)) -print -delete
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  git status --porcelain --untracked-files=no | sed 's/^/changed /'; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $(HANDOFF)/MANIFEST.new
	@mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@echo "views: $(words $(HANDOFF_FILES)) files in $(HANDOFF), $$(head -n 1 $(HANDOFF)/MANIFEST)"

# read-back of the views
# Each level's netlist, parasitics and constraints in a plain sta session
# must give sign-off's worst setup and hold slack at every mode and corner,
# the top with the partitions by their Liberty. The top is then placed from
# its DEF on the partition's LEF, checked for legality and pin agreement, and
# timed again. Sign-off's reports are read from VIEWS_SIGNOFF/LEVEL, with
# VIEWS_SIGNOFF_SUFFIX after the level's name where its run has one.
VIEWS_SIGNOFF ?= build/signoff
VIEWS_SIGNOFF_SUFFIX =
VIEWS_CHECK = build/handoff_check
VIEWS_STA = sta -no_init -no_splash -exit
.PHONY: views-check views-check-bad
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@start=$$(date +%s); failed=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(VIEWS_CHECK)/$$level.$$mode.$$corner.log; \
	  CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_HANDOFF=$(HANDOFF) \
	    CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/$${level}$(VIEWS_SIGNOFF_SUFFIX) $(VIEWS_STA) scripts/views_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -q '^\(PASS\|FAIL\) views_timing .* hold' $$log || \
	    { grep '^FAIL' $$log || echo "FAIL views_timing $$level $$mode $$corner: no verdict (log $$log)"; failed=1; continue; }; \
	  grep '^\(PASS\|FAIL\) views_timing' $$log; \
	done; done; done; \
	log=$(VIEWS_CHECK)/place.log; \
	CHECK_HANDOFF=$(HANDOFF) CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_top$(VIEWS_SIGNOFF_SUFFIX) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views_place.tcl > $$log 2>&1 || failed=1; \
	grep -q '^\(PASS\|FAIL\) views_place' $$log || { echo "FAIL views_place: no verdict (log $$log)"; failed=1; }; \
	grep '^\(PASS\|FAIL\) views_place' $$log; \
	echo "views-check: $$(( $$(date +%s) - start )) s, logs in $(VIEWS_CHECK)"; \
	exit $$failed

# each bad input must fail the read-back with its own finding: the committed
# constraints, which source sign-off's helper, the flow's own parasitics in
# place of sign-off's extraction, parasitics with one net left out, a
# partition LEF with core_clk moved by one track, a top DEF with one cell
# moved into port 0, and the top's parasitics with one net left out
# A tree without the flow's own parasitics takes another corner's extraction
# as the wrong parasitics (VIEWS_WRONG_SPEF).
VIEWS_BAD = $(VIEWS_CHECK)/bad
VIEWS_WRONG_SPEF = build/egr_port/final.slow.spef
views-check-bad:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/egr_port
	@cp $(HANDOFF)/egr_port/egr_port.v $(HANDOFF)/egr_port/egr_port.slow.spef $(VIEWS_BAD)/egr_port/
	@cp constraints/egr_port.func.sdc $(VIEWS_BAD)/egr_port/egr_port.func.slow.sdc
	@$(EXPECT_FAILURE) $(VIEWS_BAD)/committed_sdc.log "FAIL views_timing egr_port func slow: .* reads another file" \
	  env CHECK_HANDOFF=$(VIEWS_BAD) CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_port$(VIEWS_SIGNOFF_SUFFIX) $(VIEWS_STA) scripts/views_timing.tcl
	@cp $(HANDOFF)/egr_port/egr_port.func.slow.sdc $(VIEWS_BAD)/egr_port/
	@cp $(VIEWS_WRONG_SPEF) $(VIEWS_BAD)/egr_port/egr_port.slow.spef
	@$(EXPECT_FAILURE) $(VIEWS_BAD)/flow_parasitics.log "FAIL views_timing egr_port func slow setup" \
	  env CHECK_HANDOFF=$(VIEWS_BAD) CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_port$(VIEWS_SIGNOFF_SUFFIX) $(VIEWS_STA) scripts/views_timing.tcl
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF)/egr_port/egr_port.slow.spef > $(VIEWS_BAD)/egr_port/egr_port.slow.spef
	@$(EXPECT_FAILURE) $(VIEWS_BAD)/missing_net.log "FAIL views_timing egr_port func slow: 1 loaded nets without parasitics" \
	  env CHECK_HANDOFF=$(VIEWS_BAD) CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_port$(VIEWS_SIGNOFF_SUFFIX) $(VIEWS_STA) scripts/views_timing.tcl
	@mkdir -p $(VIEWS_BAD)/place/egr_port $(VIEWS_BAD)/place/egr_top
	@for file in egr_port/egr_port.pins.csv egr_port/egr_port_slow.lib egr_top/egr_top.def egr_top/egr_top.func.slow.sdc \
	  egr_top/egr_top.slow.spef; do ln -sf $(CURDIR)/$(HANDOFF)/$$file $(VIEWS_BAD)/place/$$file; done
	@rm -f $(VIEWS_BAD)/place/egr_port/egr_port.lef
	@awk '/^  PIN core_clk$$/ { moved = 1 } moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 0 } { print }' \
	  $(HANDOFF)/egr_port/egr_port.lef > $(VIEWS_BAD)/place/egr_port/egr_port.lef
	@$(EXPECT_FAILURE) $(VIEWS_BAD)/moved_pin.log "FAIL views_place: 1 of [0-9]* LEF pins differ from the pin order" \
	  env CHECK_HANDOFF=$(VIEWS_BAD)/place CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_top$(VIEWS_SIGNOFF_SUFFIX) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views_place.tcl
	@ln -sf $(CURDIR)/$(HANDOFF)/egr_port/egr_port.lef $(VIEWS_BAD)/place/egr_port/egr_port.lef
	@rm -f $(VIEWS_BAD)/place/egr_top/egr_top.def
	@awk 'FNR == NR { if ($$2 == "u_port0" && $$3 == "egr_port") { x = $$7 + 100000; y = $$8 + 100000 } next } \
	  !moved && $$1 == "-" && $$3 ~ /^sg13g2_buf_/ && / PLACED / { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )"); moved = 1 } { print }' \
	  $(HANDOFF)/egr_top/egr_top.def $(HANDOFF)/egr_top/egr_top.def > $(VIEWS_BAD)/place/egr_top/egr_top.def
	@$(EXPECT_FAILURE) $(VIEWS_BAD)/cell_in_partition.log "FAIL views_place: placement is not legal" \
	  env CHECK_HANDOFF=$(VIEWS_BAD)/place CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_top$(VIEWS_SIGNOFF_SUFFIX) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views_place.tcl
	@ln -sf $(CURDIR)/$(HANDOFF)/egr_top/egr_top.def $(VIEWS_BAD)/place/egr_top/egr_top.def
	@rm -f $(VIEWS_BAD)/place/egr_top/egr_top.slow.spef
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(HANDOFF)/egr_top/egr_top.slow.spef > $(VIEWS_BAD)/place/egr_top/egr_top.slow.spef
	@$(EXPECT_FAILURE) $(VIEWS_BAD)/place_missing_net.log "FAIL views_place: 1 loaded nets without parasitics" \
	  env CHECK_HANDOFF=$(VIEWS_BAD)/place CHECK_SIGNOFF=$(VIEWS_SIGNOFF)/egr_top$(VIEWS_SIGNOFF_SUFFIX) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views_place.tcl

# interfaces of each level on the hand-off views
# For each interface, the worst path between its pins and the registers, the
# logic on every pin's path, its budget from the constraints and its worst
# setup and hold slack, one sta session a level, mode and corner (a few
# seconds each), then one .rst fragment a level.
INTERFACE_HANDOFF ?= $(HANDOFF)
INTERFACE_MODES = func shift
INTERFACE_CORNERS = slow fast
INTERFACE_REPORTS = $(RECORDS)/interfaces
INTERFACE_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/interface_paths.tcl
INTERFACE_TABLE = python3 scripts/timing_paths.py interfaces --modes $(INTERFACE_MODES) --corners $(INTERFACE_CORNERS)
.PHONY: interface-paths interface-paths-bad
interface-paths:
	@mkdir -p $(INTERFACE_REPORTS)
	@start=$$(date +%s); failed=0; \
	for level in $(HANDOFF_LEVELS); do for mode in $(INTERFACE_MODES); do for corner in $(INTERFACE_CORNERS); do \
	  result=$(INTERFACE_REPORTS)/$$level.$$mode.$$corner; rm -f $$result.rpt; \
	  CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_HANDOFF=$(INTERFACE_HANDOFF) \
	    CHECK_REPORT=$$result.rpt $(INTERFACE_STA) > $$result.log 2>&1 || \
	    { grep '^FAIL' $$result.log || echo "FAIL interface_paths $$level $$mode $$corner (log $$result.log)"; failed=1; }; \
	done; done; done; \
	$(INTERFACE_TABLE) --level egr_port --reports $(INTERFACE_REPORTS) --handoff $(INTERFACE_HANDOFF) \
	  --run "$(RECORDS_PORT_RUN)" --out $(RECORDS)/interface_paths_egr_port.rst || failed=1; \
	$(INTERFACE_TABLE) --level egr_top --reports $(INTERFACE_REPORTS) --handoff $(INTERFACE_HANDOFF) \
	  --run "$(RECORDS_TOP_RUN)" --out $(RECORDS)/interface_paths_egr_top.rst || failed=1; \
	echo "interface-paths: $$(( $$(date +%s) - start )) s, reports in $(INTERFACE_REPORTS)"; \
	exit $$failed

# views without the partition's parasitics, and a report of the partition
# cut short
interface-paths-bad:
	@rm -rf $(RECORDS_BAD)/interfaces && mkdir -p $(RECORDS_BAD)/interfaces/handoff/egr_port $(RECORDS_BAD)/interfaces/whole
	@for file in egr_port.v egr_port.func.slow.sdc; do \
	  ln -s $(abspath $(INTERFACE_HANDOFF))/egr_port/$$file $(RECORDS_BAD)/interfaces/handoff/egr_port/$$file; done
	@$(EXPECT_FAILURE) $(RECORDS_BAD)/interfaces_no_parasitics.log "FAIL interface_paths: parasitics is missing" \
	  env CHECK_LEVEL=egr_port CHECK_HANDOFF=$(RECORDS_BAD)/interfaces/handoff \
	  CHECK_REPORT=$(RECORDS_BAD)/interfaces/egr_port.func.slow.rpt $(INTERFACE_STA)
	@CHECK_LEVEL=egr_port CHECK_MODE=func CHECK_CORNER=slow CHECK_HANDOFF=$(INTERFACE_HANDOFF) \
	  CHECK_REPORT=$(RECORDS_BAD)/interfaces/whole/egr_port.func.slow.rpt $(INTERFACE_STA) \
	  > $(RECORDS_BAD)/interfaces/whole/egr_port.func.slow.log 2>&1 || \
	  { echo "FAIL interface-paths-bad: the whole views fail (log $(RECORDS_BAD)/interfaces/whole/egr_port.func.slow.log)"; exit 1; }
	@head -n -20 $(RECORDS_BAD)/interfaces/whole/egr_port.func.slow.rpt > $(RECORDS_BAD)/interfaces/egr_port.func.slow.rpt
	@$(EXPECT_FAILURE) $(RECORDS_BAD)/interfaces_cut_report.log "FAIL interface_paths egr_port func slow: .* is cut short" \
	  python3 scripts/timing_paths.py interfaces --modes func --corners slow --level egr_port \
	  --reports $(RECORDS_BAD)/interfaces --handoff $(INTERFACE_HANDOFF) --out $(RECORDS_BAD)/interface_paths_cut.rst
