# continuous integration

CI_OUT = build/ci
CI_CORES ?= 4
CI_JOBS ?= 3

# signoff's function checks on every landing
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

CI_PORT_PLACED = build/egr_port/global_place.odb
CI_TOP_NETLIST = build/egr_top/synth.v
CI_FLOORPLAN = openroad -no_init -no_splash -threads $(CI_CORES) -exit scripts/check_floorplan.tcl

# step NAME COMMAND: runs COMMAND with its output in CI_OUT/NAME.log and its
# time in CI_OUT/times.txt, and shows the log's end when it fails
define ci_step
@mkdir -p $(CI_OUT)
@start=$$(date +%s); \
  ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL (exit $$status)"; fi; \
  echo "$(1) $$seconds s $$verdict" >> $(CI_OUT)/times.txt; \
  echo "ci: $(1) $$verdict in $$seconds s"; \
  if [ $$status -ne 0 ]; then tail -n 40 $(CI_OUT)/$(1).log; fi; \
  exit $$status
endef

.PHONY: ci ci-steps ci-function-top ci-function-port ci-model ci-gpl ci-early-port \
  ci-top-synth ci-early-top ci-floorplan ci-floorplan-bad ci-metal-trim ci-gate-proofs ci-gate-netlist ci-gate-netlist-bad \
  ci-apb-reset ci-mutant-answers

ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps; status=$$?; \
	echo "ci: total $$(( $$(date +%s) - start )) s"; \
	sort -k2 -n -r $(CI_OUT)/times.txt; \
	echo "ci: $$(grep -c ' pass$$' $(CI_OUT)/times.txt) passed, $$(grep -c ' FAIL' $(CI_OUT)/times.txt) failed"; \
	exit $$status

ci-steps: ci-function-top ci-function-port ci-model ci-gpl ci-early-port ci-top-synth ci-early-top \
  ci-floorplan ci-floorplan-bad ci-metal-trim ci-gate-proofs ci-gate-netlist ci-gate-netlist-bad ci-apb-reset \
  ci-mutant-answers

# function checks
ci-function-top:
	$(call ci_step,function-top,signoff run signoff/egr_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/egr_top.function)

ci-function-port:
	$(call ci_step,function-port,signoff run signoff/egr_port.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/egr_port.function)

ci-model:
	$(call ci_step,model,python3 -m pytest -q tests/model)

# the clock gates' equivalence proofs against release 1.3, and their bad cases
ci-gate-proofs:
	$(call ci_step,gate-proofs,$(MAKE) --no-print-directory gate-proofs-port gate-proofs-port-bad gate-proofs-top gate-proofs-top-bad)

# a core reset meeting an APB read at one edge, on the bridge and on release
# 1.4's
ci-apb-reset:
	$(call ci_step,apb-reset,$(MAKE) --no-print-directory apb-reset-case apb-reset-case-bad APB_RESET_OUT=$(CI_OUT)/apb_reset)

# proofs and cases that answer sign-off's surviving mutants, with their bad
# cases
ci-mutant-answers:
	$(call ci_step,mutant-answers,$(MAKE) --no-print-directory mutant-proofs mutant-proofs-bad mutant-resets mutant-resets-bad \
	  mutant-fetch mutant-fetch-bad mutant-stats mutant-stats-bad mutant-map mutant-map-bad FORMAL_OUT=$(CI_OUT)/formal RESETS_OUT=$(CI_OUT)/mutants_resets \
	  MUTANT_FETCH_OUT=$(CI_OUT)/mutants_fetch MUTANTS_STATS_OUT=$(CI_OUT)/mutants_stats \
	  MUTANTS_MAP_OUT=$(CI_OUT)/mutants_map)

# the metal-only stage's trim step on its small block, and its bad case
ci-metal-trim:
	$(call ci_step,metal-trim,$(MAKE) --no-print-directory metal-trim-test metal-trim-test-bad)

# partition through global placement, with the flow's own checks; the flow's
# stages run one after another, so its make gets no share of the job slots
ci-gpl:
	$(call ci_step,gpl,$(MAKE) --no-print-directory -j1 egr_port-gpl FLOW_CORES=$(CI_CORES))

# constraints of both levels against the specification's limits
ci-early-port: ci-gpl
	$(call ci_step,early-port,signoff run signoff/egr_port.toml --early $(CI_PORT_PLACED) -j $(CI_CORES) --out $(CI_OUT)/egr_port.early)

# the top's synthesis and its early check read the placed partition's views,
# so that CI does not route the partition
ci-top-synth: ci-gpl
	$(call ci_step,top-synth,$(MAKE) --no-print-directory -j1 egr_top-synth PORT_VIEWS_FROM=placed FLOW_CORES=$(CI_CORES))

ci-early-top: ci-top-synth
	$(call ci_step,early-top,signoff run signoff/egr_top.toml --early $(CI_TOP_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/egr_top.early)

# floorplan and scan targets
ci-floorplan: ci-gpl ci-top-synth
	$(call ci_step,floorplan,\
	  FLOORPLAN_LEVEL=egr_port FLOORPLAN_CONFIG=flow/egr_port/config.mk FLOORPLAN_DB=$(CI_PORT_PLACED) $(CI_FLOORPLAN); \
	  port=$$?; \
	  FLOORPLAN_LEVEL=egr_top FLOORPLAN_CONFIG=flow/egr_top/config.mk FLOORPLAN_NETLIST=$(CI_TOP_NETLIST) $(CI_FLOORPLAN); \
	  top=$$?; \
	  [ $$port -eq 0 ] && [ $$top -eq 0 ])

# the check must fail on a partition with a turned memory, a misplaced pin,
# signals up to TopMetal2, one scan chain, no Metal5 straps of VDD, an untied
# spare, two spare inputs on one tie net and a spare flip-flop out of reset,
# and name each of them
ci-floorplan-bad: ci-gpl
	$(call ci_step,floorplan-bad,\
	  FLOORPLAN_GOOD=$(CI_PORT_PLACED) FLOORPLAN_BAD=$(CI_OUT)/floorplan_bad.odb \
	    openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl && \
	  if FLOORPLAN_LEVEL=egr_port FLOORPLAN_CONFIG=tests/cases/floorplan_bad.mk FLOORPLAN_PENDING=/dev/null \
	      FLOORPLAN_DB=$(CI_OUT)/floorplan_bad.odb $(CI_FLOORPLAN) > $(CI_OUT)/floorplan_bad.txt 2>&1; then \
	    echo "the floorplan check passed a bad partition"; exit 1; \
	  fi; \
	  cat $(CI_OUT)/floorplan_bad.txt; \
	  grep -q "^FAIL floorplan.egr_port.macros.*is R0. not MX" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.pins.*gmii_txd.0. is off the north edge" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.layers.*TopMetal2" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.scan_setting" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.grid.*no Metal5 straps of VDD" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.spares.*spare_regs_nand2_0/A is not tied" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.spares.*tie net spare_regs_nand2_1_a reaches 2 pins" $(CI_OUT)/floorplan_bad.txt && \
	  grep -q "^FAIL floorplan.egr_port.spares.*spare_regs_dff_0/RESET_B is tied high" $(CI_OUT)/floorplan_bad.txt)

# clock gates of both synthesized netlists, and the check's bad netlists
ci-gate-netlist: ci-gpl ci-top-synth
	$(call ci_step,gate-netlist,$(MAKE) --no-print-directory gate-netlist-check GATE_OUT=$(CI_OUT)/gating)

ci-gate-netlist-bad: ci-gpl ci-top-synth
	$(call ci_step,gate-netlist-bad,$(MAKE) --no-print-directory gate-netlist-check-bad GATE_OUT=$(CI_OUT)/gating)
