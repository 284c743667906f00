# implementation flow

FLOW_CORES ?= 8
FLOW_STAMP = flow/lib/stamp.sh
FLOW_TCL = flow/lib/kit.mk flow/lib/cut_resistance.tcl flow/lib/rc.tcl flow/lib/common.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl \
  flow/lib/rows.tcl flow/lib/connect.tcl flow/lib/place_repair.tcl flow/lib/scan_stitch.tcl
FLOW_CHECKS = flow/lib/load.tcl flow/lib/checks.tcl flow/lib/report.tcl flow/lib/image.tcl

# orfs LEVEL TARGETS
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  FLOW_LIB_DIR=$(CURDIR)/flow/lib NUM_CORES=$(FLOW_CORES) $(2)
flow_results = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base
flow_logs = build/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
flow_sdc = $(or $(FLOW_SDC_$(1)),constraints/$(1).func.sdc)

# the flow's own openroad scripts in the flow's environment: LEVEL SCRIPT LOG SETTINGS
flow_run = $(call flow_orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/lib/$(2) RUN_LOG_NAME_STEM=$(3) $(4))
flow_image = FLOW_DB=$(CURDIR)/build/$(1)/$(2).odb FLOW_IMAGE=$(CURDIR)/build/$(1)_$(2).png \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/lib/image.tcl

# stage LEVEL STAGE PREVIOUS INPUTS ORFS_TARGETS RESULT COPY
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@$(FLOW_STAMP) build/$(1)/stamps/$(2) $(if $(3),build/$(1)/stamps/$(3)) $(4) -- \
	  bash -c '$(call flow_orfs,$(1),$(5)) && cp $(call flow_results,$(1))/$(6) build/$(1)/$(7)'
endef

# placed LEVEL: legality, supplies and constraints, then slow-corner timing and a picture
define flow_placed
.PHONY: $(1)-place
$(1)-place: $(1)-detail-place
	@$(FLOW_STAMP) build/$(1)/stamps/placed-report build/$(1)/stamps/detail-place $(call flow_sdc,$(1)) $(FLOW_CHECKS) -- \
	  bash -c '$(call flow_run,$(1),checks.tcl,3_9_checks,FLOW_DB=3_place.odb FLOW_STAGE=detail FLOW_SDC=$(CURDIR)/$(call flow_sdc,$(1))) && \
	  $(call flow_run,$(1),report.tcl,3_9_report,FLOW_DB=3_place.odb FLOW_SDC=$(CURDIR)/$(call flow_sdc,$(1)) CORNERS=slow) && \
	  cp $(call flow_logs,$(1))/3_9_report.log build/$(1)/placed_timing.rpt && \
	  $(call flow_image,$(1),placed)'
endef

# routed LEVEL: detailed route with cell fill, then after the last repair the
# block's own fill (flow/lib/fill.tcl) in place of the stock metal fill, the
# final netlist and parasitics, then the stream; the kit gives one set of
# extraction rules, so every corner reads the same parasitics
define flow_routed
$(eval $(call flow_stage,$(1),route,grt,$(2),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,route.odb))

# a timing and electrical repair on the routed database, read with
# sign-off's parasitics, and a new detailed route; it always starts from the
# flow's own routed database, so that a change to it is not applied twice
# A level with flow/LEVEL/eco_rounds runs the round again on its own output,
# up to that many times, while the last one ends with a setup or hold miss.
.PHONY: $(1)-eco
$(1)-eco: $(1)-route
	@$(FLOW_STAMP) build/$(1)/stamps/eco build/$(1)/stamps/route $(2) flow/lib/eco.tcl $(wildcard flow/$(1)/eco_rounds) -- \
	  bash -c 'cp build/$(1)/route.odb $(call flow_results,$(1))/5_route.odb && \
	  $(call flow_run,$(1),eco.tcl,5_4_eco) && \
	  cp $(call flow_logs,$(1))/5_4_eco.log build/$(1)/eco.log && \
	  last=$(call flow_logs,$(1))/5_4_eco.log; rounds=$$$$(cat flow/$(1)/eco_rounds 2>/dev/null || echo 1); round=1; \
	  while [ $$$$round -lt $$$$rounds ] && ! { grep -qx "ECO after setup_violating_endpoints 0" $$$$last && \
	      grep -qx "ECO after hold_violating_endpoints 0" $$$$last; }; do \
	    round=$$$$((round + 1)); \
	    $(call flow_run,$(1),eco.tcl,5_4_eco_$$$$round) || exit 1; \
	    last=$(call flow_logs,$(1))/5_4_eco_$$$$round.log; cat $$$$last >> build/$(1)/eco.log; \
	  done && \
	  cp $(call flow_results,$(1))/5_route.odb build/$(1)/eco.odb'

.PHONY: $(1)-final $(1)-gds $(1)-fill-rules
$(1)-fill-rules:
	@mkdir -p build/$(1)
	@python3 flow/lib/fill_rules.py $(FILL_SKIP_$(1)) < $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json > build/$(1)/fill.json

$(1)-final: $(1)-eco $(1)-fill-rules
	@$(FLOW_STAMP) build/$(1)/stamps/final build/$(1)/stamps/eco $(2) build/$(1)/fill.json flow/lib/fill.tcl -- \
	  bash -c '$(call flow_run,$(1),fill.tcl,6_1_fill,FLOW_FILL_RULES=$(CURDIR)/build/$(1)/fill.json) && \
	  $(call flow_orfs,$(1),do-6_1_fill.sdc do-6_final.sdc do-6_report) && \
	  cp $(call flow_results,$(1))/6_final.odb build/$(1)/final.odb && \
	  cp $(call flow_results,$(1))/6_final.v build/$(1)/final.v && \
	  for corner in slow typ fast; do cp $(call flow_results,$(1))/6_final.spef build/$(1)/final.$$$$corner.spef; done && \
	  cp $(call flow_logs,$(1))/6_report.log build/$(1)/final_report.log'

$(1)-gds: $(1)-final
	@$(FLOW_STAMP) build/$(1)/stamps/gds build/$(1)/stamps/final $(GDS_INPUTS_$(1)) -- \
	  bash -c '$(call flow_orfs,$(1),do-gds FILL_CONFIG=$(CURDIR)/build/$(1)/fill.json) && cp $(call flow_results,$(1))/6_final.gds build/$(1)/final.gds && \
	  $(call flow_image,$(1),final)'
endef

# hand-off netlist and parasitics LEVEL: the netlist keeps the antenna diodes,
# and the parasitics are sign-off's extraction at each corner
define flow_extract
.PHONY: $(1)-extract
$(1)-extract: $(1)-final
	@$(FLOW_STAMP) build/$(1)/stamps/extract build/$(1)/stamps/final flow/lib/extract.tcl flow/lib/cut_resistance.tcl -- bash -c '\
	  mkdir -p $(CURDIR)/build/$(1)/extracted && \
	  $(call flow_run,$(1),extract.tcl,6_8_extract,FLOW_DB=$(CURDIR)/build/$(1)/final.odb FLOW_EXTRACTED=$(CURDIR)/build/$(1)/extracted)'
endef

# views LEVEL: LEF and Liberty of the routed level, one openroad session a
# corner, so that each view gets only its own corner's delays
# They are written from the flow's constraints, which carry the scan_clk arcs
# of shift as well as the functional ones, with the driving cells taken out.
# The level above drives these pins from its own cells, and a driving cell on
# a clock port would be counted into every arc of the view.
define flow_views
.PHONY: $(1)-views
$(1)-views: $(1)-extract
	@$(FLOW_STAMP) build/$(1)/stamps/views build/$(1)/stamps/extract flow/lib/views.tcl \
	  constraints/$(1).flow.sdc constraints/$(1).func.sdc -- bash -c '\
	  mkdir -p $(CURDIR)/build/$(1)/views && \
	  sed "/^set_driving_cell /d" constraints/$(1).func.sdc > build/$(1)/views/$(1).views.sdc && \
	  ! grep -q set_driving_cell build/$(1)/views/$(1).views.sdc && \
	  for corner in slow typ fast; do \
	    $(call flow_run,$(1),views.tcl,6_9_views_$$$$corner,FLOW_DB=$(CURDIR)/build/$(1)/final.odb \
	      FLOW_SPEF=$(CURDIR)/build/$(1)/extracted/$(1).$$$$corner.spef FLOW_SDC=$(CURDIR)/constraints/$(1).flow.sdc \
	      FLOW_FUNC_SDC=$(CURDIR)/build/$(1)/views/$(1).views.sdc FLOW_VIEWS=$(CURDIR)/build/$(1)/views CORNERS=$$$$corner) || exit 1; \
	  done'
endef

.PHONY: flow flow-clean
flow: egr_port-gds egr_port-views egr_top-gds

# partition
# TopMetal2 over the partitions carries the top's supply straps, so the
# partition leaves it unfilled; its own fill there stood within 3 um of
# those straps (TM2Fil.c), which the top's sign-off does not see, since it
# takes a signed-off partition's stream as judged
FILL_SKIP_egr_port = TopMetal2
# the partition's own sources, as its design file lists them, so that an edit
# of the top's units leaves the partition built
PORT_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/egr_port.json)
PORT_CONFIG = flow/egr_port/config.mk constraints/egr_port.flow.sdc $(FLOW_TCL)

$(eval $(call flow_stage,egr_port,synth,,$(PORT_CONFIG) $(PORT_RTL) $(call flow_sdc,egr_port),\
  do-yosys-canonicalize do-yosys do-1_synth,1_2_yosys.v,synth.v))
$(eval $(call flow_stage,egr_port,floorplan,synth,$(PORT_CONFIG) $(addprefix flow/egr_port/,floorplan.tcl pins.tcl macros.tcl pdn.tcl),\
  do-floorplan,2_floorplan.odb,floorplan.odb))
$(eval $(call flow_stage,egr_port,global-place,floorplan,$(PORT_CONFIG) flow/egr_port/global_place.tcl flow/lib/spares.tcl,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,global_place.odb))
$(eval $(call flow_stage,egr_port,detail-place,global-place,$(PORT_CONFIG),\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb,placed.odb))
$(eval $(call flow_placed,egr_port))
$(eval $(call flow_stage,egr_port,cts,detail-place,$(PORT_CONFIG) flow/egr_port/clock.tcl flow/lib/gated_balance.tcl,\
  do-4_1_cts do-4_cts,4_cts.odb,cts.odb))
$(eval $(call flow_stage,egr_port,grt,cts,$(PORT_CONFIG),do-5_1_grt,5_1_grt.odb,global_route.odb))
$(eval $(call flow_routed,egr_port,$(PORT_CONFIG)))
$(eval $(call flow_extract,egr_port))
$(eval $(call flow_views,egr_port))

# the CI stage: global placement, then the checks that must stop a landing
.PHONY: egr_port-gpl egr_port-gpl-bad
egr_port-gpl: egr_port-global-place
	@$(FLOW_STAMP) build/egr_port/stamps/gpl-check build/egr_port/stamps/global-place $(call flow_sdc,egr_port) \
	  flow/lib/load.tcl flow/lib/checks.tcl -- \
	  $(call flow_run,egr_port,checks.tcl,3_9_checks,FLOW_DB=3_3_place_gp.odb FLOW_STAGE=global FLOW_SDC=$(CURDIR)/$(call flow_sdc,egr_port))

# each bad input must fail those checks with its own finding
FLOW_BAD = $(CURDIR)/build/egr_port/bad
FLOW_CASES = $(CURDIR)/tests/cases/flow
egr_port-gpl-bad: egr_port-global-place
	@mkdir -p $(FLOW_BAD)
	@flow/lib/expect_failure.sh $(FLOW_BAD)/unmatched.log "get_ports desc_index matches nothing" \
	  $(call flow_run,egr_port,checks.tcl,bad_unmatched,FLOW_DB=3_3_place_gp.odb FLOW_STAGE=global FLOW_SDC=$(FLOW_CASES)/unmatched.sdc)
	@flow/lib/expect_failure.sh $(FLOW_BAD)/unconstrained.log "FAIL check_setup" \
	  $(call flow_run,egr_port,checks.tcl,bad_unconstrained,FLOW_DB=3_3_place_gp.odb FLOW_STAGE=global FLOW_SDC=$(FLOW_CASES)/unconstrained.sdc)
	@for fault in macro supply; do \
	  FLOW_GOOD=$(CURDIR)/build/egr_port/global_place.odb FLOW_BAD=$(FLOW_BAD)/$$fault.odb FLOW_FAULT=$$fault \
	    openroad -no_init -no_splash -exit $(FLOW_CASES)/break.tcl > $(FLOW_BAD)/break_$$fault.log 2>&1 || exit 1; \
	done
	@flow/lib/expect_failure.sh $(FLOW_BAD)/macro.log "FAIL macro .* off the manufacturing grid" \
	  $(call flow_run,egr_port,checks.tcl,bad_macro,FLOW_DB=$(FLOW_BAD)/macro.odb FLOW_STAGE=global FLOW_SDC=$(CURDIR)/$(call flow_sdc,egr_port))
	@flow/lib/expect_failure.sh $(FLOW_BAD)/supply.log "FAIL 1 supply pins are not connected" \
	  $(call flow_run,egr_port,checks.tcl,bad_supply,FLOW_DB=$(FLOW_BAD)/supply.odb FLOW_STAGE=global FLOW_SDC=$(CURDIR)/$(call flow_sdc,egr_port))

# the checks of LEVEL-place on each level's placed database: its own
# constraints must pass first, so that each failure is the bad input's, and
# then each bad input must fail with its own finding
# At the top three inputs change one line of the functional constraints
# around the inputs held by case analysis, which the checks count apart:
# tx_clk0 held too, scan_clk left free, and a false path onto partition pins.
PLACE_BAD = $(CURDIR)/build/place_checks
PLACE_BAD_PORT_DB ?= $(CURDIR)/build/egr_port/placed.odb
PLACE_BAD_TOP_DB ?= $(CURDIR)/build/egr_top/placed.odb
place_check = $(call flow_run,$(1),checks.tcl,$(2),FLOW_DB=$(3) FLOW_STAGE=detail FLOW_SDC=$(4))
place_expect = flow/lib/expect_failure.sh $(PLACE_BAD)/$(1)_$(2).log $(3) $(call place_check,$(1),place_bad_$(2),$(4),$(5))

# place_bad LEVEL DATABASE UNMATCHED UNCONSTRAINED: the cases of both levels
define place_bad
@mkdir -p $(PLACE_BAD)
@[ -s $(2) ] || { echo "FAIL place-checks-bad: no placed database $(2)"; exit 1; }
@$(call place_check,$(1),place_good,$(2),$(CURDIR)/$(call flow_sdc,$(1))) > $(PLACE_BAD)/$(1)_good.log 2>&1 || \
  { echo "FAIL place-checks-bad: the checks fail $(1) with its own constraints (log $(PLACE_BAD)/$(1)_good.log)"; exit 1; }
@echo "$(1): $$(grep -m1 '^flow checks passed' $(PLACE_BAD)/$(1)_good.log)"
@$(call place_expect,$(1),unmatched,"get_ports desc_index matches nothing",$(2),$(FLOW_CASES)/$(3))
@$(call place_expect,$(1),unconstrained,"FAIL check_setup",$(2),$(FLOW_CASES)/$(4))
@for fault in macro supply; do \
  FLOW_GOOD=$(2) FLOW_BAD=$(PLACE_BAD)/$(1)_$$fault.odb FLOW_FAULT=$$fault \
    openroad -no_init -no_splash -exit $(FLOW_CASES)/break.tcl > $(PLACE_BAD)/$(1)_break_$$fault.log 2>&1 || \
    { echo "FAIL place-checks-bad: break.tcl did not write $(1)'s $$fault case"; exit 1; }; \
  done
@$(call place_expect,$(1),macro,"FAIL macro .* off the manufacturing grid",$(PLACE_BAD)/$(1)_macro.odb,$(CURDIR)/$(call flow_sdc,$(1)))
@$(call place_expect,$(1),supply,"FAIL 1 supply pins are not connected",$(PLACE_BAD)/$(1)_supply.odb,$(CURDIR)/$(call flow_sdc,$(1)))
endef

# each held-input case must name its own pins among the findings
define place_named
@grep -q -- $(2) $(PLACE_BAD)/egr_top_$(1).log || \
  { echo "FAIL place-checks-bad: $(1) failed without listing $(2)"; exit 1; }
endef

.PHONY: place-checks-bad
place-checks-bad:
	$(call place_bad,egr_port,$(PLACE_BAD_PORT_DB),unmatched.sdc,unconstrained.sdc)
	$(call place_bad,egr_top,$(PLACE_BAD_TOP_DB),top_unmatched.sdc,top_unconstrained.sdc)
	@$(call place_expect,egr_top,held_clock,"FAIL check_setup",$(PLACE_BAD_TOP_DB),$(FLOW_CASES)/top_held_clock.sdc)
	$(call place_named,held_clock,'^gmii0_tx_en$$')
	@$(call place_expect,egr_top,free_scan_clk,"FAIL check_setup",$(PLACE_BAD_TOP_DB),$(FLOW_CASES)/top_free_scan_clk.sdc)
	$(call place_named,free_scan_clk,'^u_port0/scan_clk')
	@$(call place_expect,egr_top,false_path,"FAIL check_setup",$(PLACE_BAD_TOP_DB),$(FLOW_CASES)/top_false_path.sdc)
	$(call place_named,false_path,'^u_port0/desc_addr\[0\]')

# views from the placed partition, with placement parasitics, in the same
# folder, which lets a clean checkout synthesize the top and check its
# constraints before routing without routing the partition (CI)
.PHONY: egr_port-views-placed
egr_port-views-placed: egr_port-detail-place
	@$(FLOW_STAMP) build/egr_port/stamps/views-placed build/egr_port/stamps/detail-place flow/lib/views.tcl \
	  constraints/egr_port.flow.sdc constraints/egr_port.func.sdc -- bash -c '\
	  mkdir -p $(CURDIR)/build/egr_port/views && \
	  sed "/^set_driving_cell /d" constraints/egr_port.func.sdc > build/egr_port/views/egr_port.views.sdc && \
	  for corner in slow typ fast; do \
	    $(call flow_run,egr_port,views.tcl,3_9_views_$$corner,FLOW_DB=$(CURDIR)/build/egr_port/placed.odb \
	      FLOW_SDC=$(CURDIR)/constraints/egr_port.flow.sdc FLOW_FUNC_SDC=$(CURDIR)/build/egr_port/views/egr_port.views.sdc \
	      FLOW_VIEWS=$(CURDIR)/build/egr_port/views CORNERS=$$corner) || exit 1; \
	  done'

# top
TOP_RTL = $(sort $(wildcard rtl/*.sv))
TOP_CONFIG = flow/egr_top/config.mk constraints/egr_top.flow.sdc $(FLOW_TCL)

# the partition's views that the top is built on: the routed partition's, or
# with PORT_VIEWS_FROM = placed those of the placed partition
PORT_VIEWS_FROM ?= final
PORT_VIEWS_TARGET = $(if $(filter placed,$(PORT_VIEWS_FROM)),egr_port-views-placed,egr_port-views)
PORT_VIEWS_STAMP = build/egr_port/stamps/$(if $(filter placed,$(PORT_VIEWS_FROM)),views-placed,views)
egr_top-synth: $(PORT_VIEWS_TARGET) build/egr_top/egr_port_ports.sv

build/egr_top/egr_port_ports.sv: rtl/egr_port.sv
	mkdir -p $(dir $@)
	sed -n '1,/^);/p' $< > $@
	echo endmodule >> $@

$(eval $(call flow_stage,egr_top,synth,,$(TOP_CONFIG) $(TOP_RTL) $(call flow_sdc,egr_top) $(PORT_VIEWS_STAMP),\
  do-yosys-canonicalize do-yosys do-1_synth,1_2_yosys.v,synth.v))
$(eval $(call flow_stage,egr_top,floorplan,synth,$(TOP_CONFIG) $(addprefix flow/egr_top/,setup.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl),\
  do-floorplan,2_floorplan.odb,floorplan.odb))
$(eval $(call flow_stage,egr_top,global-place,floorplan,$(TOP_CONFIG) flow/egr_top/global_place.tcl flow/lib/spares.tcl,\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,global_place.odb))
$(eval $(call flow_stage,egr_top,detail-place,global-place,$(TOP_CONFIG),\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb,placed.odb))
$(eval $(call flow_placed,egr_top))
$(eval $(call flow_stage,egr_top,cts,detail-place,$(TOP_CONFIG) flow/egr_top/clock.tcl flow/egr_top/trunk.tcl flow/lib/gated_balance.tcl,\
  do-4_1_cts do-4_cts,4_cts.odb,cts.odb))
$(eval $(call flow_stage,egr_top,grt,cts,$(TOP_CONFIG) flow/egr_top/antennas.tcl,do-5_1_grt,5_1_grt.odb,global_route.odb))
# the top's stream holds the partition's
GDS_INPUTS_egr_top = build/egr_port/final.gds
$(eval $(call flow_routed,egr_top,$(TOP_CONFIG)))
egr_top-gds: egr_port-gds
$(eval $(call flow_extract,egr_top))
$(eval $(call flow_views,egr_top))

flow-clean:
	rm -rf build/egr_port/orfs build/egr_port/stamps build/egr_top/orfs build/egr_top/stamps
