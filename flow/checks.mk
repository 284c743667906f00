# clock tree, flat timing, reset release and four-state checks of both levels together

CHECK_OUT = build/checks
CHECK_THREADS ?= 4
CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_CASES = tests/cases
EXPECT_FAILURE = flow/lib/expect_failure.sh

# inputs
# CHECK_STAGE = final reads what sign-off timed: each level's layout/final.v
# and parasitics/CORNER.spef under the folder given to its signoff run, so
# make signoff runs these checks after both levels' runs. CHECK_STAGE =
# preroute reads netlists and placement estimates written from the clock-tree
# databases, and every figure it gives is marked as an estimate.
CHECK_STAGE ?= final
CHECK_PORT_SIGNOFF ?= build/signoff/egr_port
CHECK_TOP_SIGNOFF ?= build/signoff/egr_top
CHECK_PORT_VIEWS ?= build/egr_port/views
CHECK_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_KIT = CHECK_CELL_LIBS=$(CHECK_CELL_LIBS) CHECK_PORT_VIEWS=$(CHECK_PORT_VIEWS)
ifeq ($(CHECK_STAGE),preroute)
CHECK_INPUTS = $(CHECK_OUT)/preroute
CHECK_DEPENDS = checks-preroute
CHECK_NETLISTS = $(CHECK_KIT) CHECK_PARASITICS='placement estimates' \
  CHECK_TOP_NETLIST=$(CHECK_INPUTS)/egr_top.v CHECK_PORT_NETLIST=$(CHECK_INPUTS)/egr_port.v \
  CHECK_TOP_SPEF=$(CHECK_INPUTS)/egr_top.CORNER.spef CHECK_PORT_SPEF=$(CHECK_INPUTS)/egr_port.CORNER.spef
# each level alone on the same estimates, for flat timing to compare against
CHECK_LEVEL_RUNS = egr_port egr_top
CHECK_LEVEL_FIGURES = CHECK_TOP_FIGURES=$(CHECK_RESULTS)/timing/egr_top.$$corner.$$mode.fig \
  CHECK_PORT_FIGURES=$(CHECK_RESULTS)/timing/egr_port.$$corner.$$mode.fig
else
CHECK_DEPENDS =
CHECK_NETLISTS = $(CHECK_KIT) CHECK_TOP_SIGNOFF=$(CHECK_TOP_SIGNOFF) CHECK_PORT_SIGNOFF=$(CHECK_PORT_SIGNOFF)
# flat timing compares against each level's own figures in its report.json
CHECK_LEVEL_RUNS =
CHECK_LEVEL_FIGURES =
endif
CHECK_RESULTS = $(CHECK_OUT)/$(CHECK_STAGE)
CHECK_CLOCK_CORNERS ?= slow typ fast
CHECK_TIMING_CORNERS ?= slow fast
CHECK_MODES = func shift

.PHONY: checks checks-bad checks-preroute clock-check clock-check-bad flat-timing flat-timing-bad \
  reset-report reset-report-bad xprop xprop-bad

checks: clock-check flat-timing reset-report xprop
checks-bad: clock-check-bad flat-timing-bad reset-report-bad xprop-bad

# one sta session at a time, each with CHECK_THREADS
.NOTPARALLEL: checks checks-bad

# stand-ins before routing
CHECK_PREROUTE_PORT_DB ?= build/egr_port/cts.odb
CHECK_PREROUTE_TOP_DB ?= build/egr_top/cts.odb
checks-preroute:
	@mkdir -p $(CHECK_OUT)/preroute
	@PREROUTE_LEVEL=egr_port PREROUTE_DB=$(CHECK_PREROUTE_PORT_DB) PREROUTE_OUT=$(CHECK_OUT)/preroute \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/preroute_parasitics.tcl \
	  > $(CHECK_OUT)/preroute/egr_port.log 2>&1 || { tail -5 $(CHECK_OUT)/preroute/egr_port.log; exit 1; }
	@PREROUTE_LEVEL=egr_top PREROUTE_DB=$(CHECK_PREROUTE_TOP_DB) PREROUTE_OUT=$(CHECK_OUT)/preroute \
	  PREROUTE_PARTITION_LIB=$(CHECK_PORT_VIEWS)/egr_port_slow.lib \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/preroute_parasitics.tcl \
	  > $(CHECK_OUT)/preroute/egr_top.log 2>&1 || { tail -5 $(CHECK_OUT)/preroute/egr_top.log; exit 1; }

# clock tree, every corner and mode, one session each
# Each session also gives every gated net's arrival against its level's
# ungated sinks, the gated share of the flip-flops and, in func, the taps'
# offset, which it judges at slow after routing.
# about 20 s a session on the stand-ins before routing and 45 s on the
# sign-off outputs
clock-check: $(CHECK_DEPENDS)
	@mkdir -p $(CHECK_RESULTS)/clock
	@start=$$(date +%s); failed=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do for mode in $(CHECK_MODES); do \
	  $(CHECK_NETLISTS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_REPORT=$(CHECK_RESULTS)/clock/$$corner.$$mode.rpt \
	    $(CHECK_STA) scripts/clock_check.tcl > $(CHECK_RESULTS)/clock/$$corner.$$mode.log 2>&1 || failed=1; \
	  grep -q '^\(PASS\|FAIL\) clock_check' $(CHECK_RESULTS)/clock/$$corner.$$mode.log || \
	    { echo "FAIL clock_check $$corner $$mode: no verdict (log $(CHECK_RESULTS)/clock/$$corner.$$mode.log)"; failed=1; }; \
	  grep '^FAIL' $(CHECK_RESULTS)/clock/$$corner.$$mode.log; \
	  grep -q '^PASS clock_check' $(CHECK_RESULTS)/clock/$$corner.$$mode.log && echo "PASS clock_check $$corner $$mode"; \
	done; done; \
	echo "clock-check: $$(( $$(date +%s) - start )) s, reports in $(CHECK_RESULTS)/clock"; \
	exit $$failed

clock-check-bad: $(CHECK_DEPENDS)
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/clock_late_leaf.log "^tx_clk2 .* FAIL" \
	  env $(CHECK_NETLISTS) CHECK_EDIT=$(CHECK_CASES)/clock_check/late_tx_leaf.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/clock_late_leaf.rpt $(CHECK_STA) scripts/clock_check.tcl
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/clock_no_extraction.log "FAIL clock_check: partition extraction slow is missing" \
	  env $(CHECK_NETLISTS) CHECK_PORT_SPEF=$(CHECK_CASES)/clock_check/absent.CORNER.spef \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/clock_no_extraction.rpt $(CHECK_STA) scripts/clock_check.tcl
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/clock_late_gated_net.log \
	  "^core_clk  u_port1  u_port1/u_frag_buffer/g_queue\[0\]\.u_gate/u_cell .* FAIL$$" \
	  env $(CHECK_NETLISTS) CHECK_EDIT=$(CHECK_CASES)/clock_check/late_gated_net.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/clock_late_gated_net.rpt $(CHECK_STA) scripts/clock_check.tcl
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/clock_stray_gated_load.log \
	  "^FAIL u_port1/u_frag_buffer/g_queue\[0\]\.u_gate/u_cell drives 1 pins that are neither registers nor clock tree cells$$" \
	  env $(CHECK_NETLISTS) CHECK_EDIT=$(CHECK_CASES)/clock_check/stray_gated_load.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/clock_stray_gated_load.rpt $(CHECK_STA) scripts/clock_check.tcl
ifeq ($(CHECK_STAGE),preroute)
	@echo "clock_late_taps: not run on placement estimates, since the taps' offset is judged after routing"
else
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/clock_late_taps.log "top less partitions +[0-9.]*: FAIL" \
	  env $(CHECK_NETLISTS) CHECK_EDIT=$(CHECK_CASES)/clock_check/late_top_taps.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/clock_late_taps.rpt $(CHECK_STA) scripts/clock_check.tcl
endif

# flat timing, with each level alone for comparison
# about 30 s a corner and mode on the stand-ins before routing
flat-timing: $(CHECK_DEPENDS)
	@mkdir -p $(CHECK_RESULTS)/timing
	@start=$$(date +%s); failed=0; \
	for corner in $(CHECK_TIMING_CORNERS); do for mode in $(CHECK_MODES); do \
	  for level in $(CHECK_LEVEL_RUNS); do \
	    $(CHECK_NETLISTS) CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      CHECK_FIGURES=$(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.fig \
	      $(CHECK_STA) scripts/level_timing.tcl > $(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.log 2>&1 || \
	      { grep '^FAIL' $(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.log || \
	        echo "FAIL level_timing $$level $$corner $$mode (log $(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.log)"; failed=1; }; \
	  done; \
	  $(CHECK_NETLISTS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_REPORT=$(CHECK_RESULTS)/timing/$$corner.$$mode.rpt \
	    $(CHECK_LEVEL_FIGURES) \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_RESULTS)/timing/$$corner.$$mode.log 2>&1 || failed=1; \
	  grep -q '^\(PASS\|FAIL\) flat_timing' $(CHECK_RESULTS)/timing/$$corner.$$mode.log || \
	    { grep '^FAIL' $(CHECK_RESULTS)/timing/$$corner.$$mode.log; \
	      echo "FAIL flat_timing $$corner $$mode: no verdict (log $(CHECK_RESULTS)/timing/$$corner.$$mode.log)"; failed=1; }; \
	  grep '^\(PASS\|FAIL\) flat_timing' $(CHECK_RESULTS)/timing/$$corner.$$mode.log; \
	done; done; \
	echo "flat-timing: $$(( $$(date +%s) - start )) s, reports in $(CHECK_RESULTS)/timing"; \
	exit $$failed

flat-timing-bad: $(CHECK_DEPENDS)
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/timing_late_reset.log "FAIL release u_port1/u_core_reset: recovery" \
	  env $(CHECK_NETLISTS) CHECK_EDIT=$(CHECK_CASES)/flat_timing/late_reset.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/timing_late_reset.rpt $(CHECK_STA) scripts/flat_timing.tcl
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/timing_no_netlist.log "FAIL flat_timing: partition netlist is missing" \
	  env $(CHECK_NETLISTS) CHECK_PORT_NETLIST=$(CHECK_CASES)/flat_timing/absent.v \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/timing_no_netlist.rpt $(CHECK_STA) scripts/flat_timing.tcl
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/timing_no_extraction.log "FAIL flat_timing: top extraction slow is missing" \
	  env $(CHECK_NETLISTS) CHECK_TOP_SPEF=$(CHECK_CASES)/flat_timing/absent.CORNER.spef \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/timing_no_extraction.rpt $(CHECK_STA) scripts/flat_timing.tcl

# recovery and removal of every reset release, each level alone and flat
# about 10 s a session alone and 45 s flat on the sign-off outputs
CHECK_RESET_LEVELS = egr_port egr_top flat
CHECK_RESET_REPORT = $(CHECK_RESULTS)/resets/report.txt
reset-report: $(CHECK_DEPENDS)
	@mkdir -p $(CHECK_RESULTS)/resets
	@start=$$(date +%s); failed=0; \
	for level in $(CHECK_RESET_LEVELS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_TIMING_CORNERS); do \
	  result=$(CHECK_RESULTS)/resets/$$level.$$corner.$$mode; \
	  $(CHECK_NETLISTS) CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_REPORT=$$result.rpt \
	    $(CHECK_STA) scripts/reset_report.tcl > $$result.log 2>&1 || failed=1; \
	  grep -q '^\(PASS\|FAIL\) reset_report' $$result.log || \
	    { grep '^FAIL' $$result.log; echo "FAIL reset_report $$level $$corner $$mode: no verdict (log $$result.log)"; failed=1; }; \
	  grep '^\(PASS\|FAIL\) reset_report' $$result.log; \
	done; done; done; \
	{ echo "Reset releases from $(if $(filter preroute,$(CHECK_STAGE)),placement estimates (every figure an estimate),$(CHECK_PORT_SIGNOFF) and $(CHECK_TOP_SIGNOFF)), written by make reset-report (scripts/reset_report.tcl)"; \
	  echo; \
	  grep -h -m1 '^design ' $$(ls $(CHECK_RESULTS)/resets/*.rpt | head -1); \
	  for level in $(CHECK_RESET_LEVELS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_TIMING_CORNERS); do \
	    cat $(CHECK_RESULTS)/resets/$$level.$$corner.$$mode.rows 2>/dev/null || echo "$$level $$mode $$corner: no rows"; \
	  done; done; done; \
	  echo; \
	  grep -h '^\(Endpoints are\|bound:\|bypassed:\|partition pin:\)' $$(ls $(CHECK_RESULTS)/resets/*.rpt | head -1); \
	  grep -h ' reset pins of registers in ' $(CHECK_RESULTS)/resets/*.rpt; \
	  grep -h '^\(PASS\|FAIL\)' $(CHECK_RESULTS)/resets/*.rpt; \
	} > $(CHECK_RESET_REPORT); \
	echo "reset-report: $$(( $$(date +%s) - start )) s, table in $(CHECK_RESET_REPORT)"; \
	exit $$failed

# a tx register's reset pin driven by a flip-flop that no clock reaches (which
# leaves that pin and the new flip-flop's own unchecked), and a core reset
# release made late
reset-report-bad: $(CHECK_DEPENDS)
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/reset_unclocked.log "FAIL release: 2 reset pins without a recovery check" \
	  env $(CHECK_NETLISTS) CHECK_LEVEL=flat CHECK_EDIT=$(CHECK_CASES)/reset_report/unclocked_release.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/reset_unclocked.rpt $(CHECK_STA) scripts/reset_report.tcl
	@$(EXPECT_FAILURE) $(CHECK_RESULTS)/bad/reset_late.log "FAIL release u_port1/u_core_reset: recovery" \
	  env $(CHECK_NETLISTS) CHECK_LEVEL=flat CHECK_EDIT=$(CHECK_CASES)/flat_timing/late_reset.tcl \
	  CHECK_REPORT=$(CHECK_RESULTS)/bad/reset_late.rpt $(CHECK_STA) scripts/reset_report.tcl

# four-state simulation of the top's netlist
# The synthesized netlists serve until the routed ones exist (about 10 s).
# XPROP_STAGE = final reads the netlists that sign-off wrote from the layouts.
XPROP_STAGE ?= synth
ifeq ($(XPROP_STAGE),final)
XPROP_TOP = $(CHECK_TOP_SIGNOFF)/layout/final.v
XPROP_PORT = $(CHECK_PORT_SIGNOFF)/layout/final.v
else
XPROP_TOP = build/egr_top/$(XPROP_STAGE).v
XPROP_PORT = build/egr_port/$(XPROP_STAGE).v
endif
xprop:
	@start=$$(date +%s); \
	XPROP_TOP_NETLIST=$(XPROP_TOP) XPROP_PORT_NETLIST=$(XPROP_PORT) XPROP_WORK=$(CHECK_OUT)/xprop_$(XPROP_STAGE) \
	  scripts/xprop/run.sh; status=$$?; \
	echo "xprop: $$(( $$(date +%s) - start )) s on $(XPROP_TOP) and $(XPROP_PORT)"; \
	exit $$status

# Unknown class 0 counters leave unknown the ready of the priority that the
# reset class map gives to class 0 (priority 1 since release 1.2).
XPROP_BAD_OUTPUT ?= fe_desc_ready\[1\]
xprop-bad:
	@mkdir -p $(CHECK_OUT)/xprop_bad
	@sed -f $(CHECK_CASES)/xprop/unreset_class_count.sed $(XPROP_PORT) > $(CHECK_OUT)/xprop_bad/egr_port.v
	@! cmp -s $(XPROP_PORT) $(CHECK_OUT)/xprop_bad/egr_port.v || \
	  { echo "FAIL xprop-bad: the edit matched nothing in $(XPROP_PORT)"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/xprop_bad/run_bad.log "$(XPROP_BAD_OUTPUT) is x" \
	  env XPROP_TOP_NETLIST=$(XPROP_TOP) XPROP_PORT_NETLIST=$(CHECK_OUT)/xprop_bad/egr_port.v \
	  XPROP_WORK=$(CHECK_OUT)/xprop_bad scripts/xprop/run.sh

# floorplan of both levels at the start of placement and after routing
# A metal-only ECO's tree has its routed databases alone, and the spares that
# its script names at each level are checked as used.
FLOORPLAN_CHECK = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl
FLOORPLAN_TREE = build
FLOORPLAN_STAGES = detail final
FLOORPLAN_PORT_SPARES =
FLOORPLAN_TOP_SPARES =
.PHONY: floorplan-check floorplan-check-bad
floorplan-check:
	@mkdir -p $(CHECK_OUT)/floorplan
	@failed=0; \
	for level in egr_port egr_top; do \
	  spares=$$( [ $$level = egr_port ] && echo "$(FLOORPLAN_PORT_SPARES)" || echo "$(FLOORPLAN_TOP_SPARES)" ); \
	  for stage in $(FLOORPLAN_STAGES); do \
	    db=$(FLOORPLAN_TREE)/$$level/$$( [ $$stage = detail ] && echo placed || echo final ).odb; \
	    FLOORPLAN_LEVEL=$$level FLOORPLAN_CONFIG=flow/$$level/config.mk FLOORPLAN_DB=$$db FLOORPLAN_STAGE=$$stage \
	      FLOORPLAN_SPARES_USED=$$spares $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan/$$level.$$stage.log 2>&1 || failed=1; \
	    grep '^\(PASS\|FAIL\|PENDING\|measured\|not judged\|spare names\|floorplan check\)' $(CHECK_OUT)/floorplan/$$level.$$stage.log | sed "s/^/$$stage: /"; \
	    grep -q '^floorplan check of' $(CHECK_OUT)/floorplan/$$level.$$stage.log || \
	      { echo "FAIL floorplan $$level $$stage: no verdict (log $(CHECK_OUT)/floorplan/$$level.$$stage.log)"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# a top with a wide channel, an unmirrored port and a lane pin off its place
floorplan-check-bad:
	@mkdir -p $(CHECK_OUT)/floorplan
	@FLOORPLAN_GOOD=build/egr_top/placed.odb FLOORPLAN_BAD=$(CHECK_OUT)/floorplan/top_bad.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_top_bad.tcl > $(CHECK_OUT)/floorplan/top_bad_edit.log 2>&1 || \
	  { tail -5 $(CHECK_OUT)/floorplan/top_bad_edit.log; exit 1; }
	@if FLOORPLAN_LEVEL=egr_top FLOORPLAN_CONFIG=flow/egr_top/config.mk FLOORPLAN_DB=$(CHECK_OUT)/floorplan/top_bad.odb \
	    FLOORPLAN_STAGE=detail FLOORPLAN_PENDING=/dev/null $(FLOORPLAN_CHECK) > $(CHECK_OUT)/floorplan/top_bad.log 2>&1; then \
	  echo "FAIL floorplan-check-bad: the check passed a bad top"; exit 1; \
	fi
	@grep -q '^FAIL floorplan.egr_top.partitions.*a channel of 30.76 um' $(CHECK_OUT)/floorplan/top_bad.log && \
	  grep -q '^FAIL floorplan.egr_top.partitions.*u_port3 is R0, not MY' $(CHECK_OUT)/floorplan/top_bad.log && \
	  grep -q '^FAIL floorplan.egr_top.pins.*gmii0_tx_en is not above u_port0/gmii_tx_en' $(CHECK_OUT)/floorplan/top_bad.log || \
	  { echo "FAIL floorplan-check-bad: a fault was not named"; grep '^FAIL' $(CHECK_OUT)/floorplan/top_bad.log; exit 1; }
	@echo "PASS floorplan-check-bad: the check failed the bad top on each fault"

# restart run of the bench on a copy of the RTL whose transmitter keeps its
# suspended frame through a lane stop. The same build of the unchanged RTL
# must pass first, so that the failure is the edit's and not the build's
# (outside sign-off, about 3 min).
RESTART_CHECK = $(CHECK_OUT)/restart
RESTART_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESTART_THREADS ?= 3

# bench build FOLDER, on the RTL copy in FOLDER/rtl
define restart_build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module egr_tb -o bench --Mdir $(1)/obj --build-jobs $(RESTART_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Itb -I$(1)/rtl \
  $(CHECK_CASES)/restart/kit_cells.sv $(RESTART_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(RESTART_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(RESTART_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed 's#rtl/#$(1)/rtl/#g') \
  tb/egr_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# the bench ends with BENCH PASS or not; its exit status says nothing
restart_run = $(1)/obj/bench +test=restart +period_ns=8 > $(1)/bench.log 2>&1; cat $(1)/bench.log; \
  tail -n 20 $(1)/bench.log | grep -qx 'BENCH PASS'

.PHONY: restart-bad
restart-bad:
	@rm -rf $(RESTART_CHECK) && mkdir -p $(RESTART_CHECK)/good/rtl $(RESTART_CHECK)/bad/rtl
	cp rtl/*.sv $(RESTART_CHECK)/good/rtl/
	cp rtl/*.sv $(RESTART_CHECK)/bad/rtl/
	sed -f $(CHECK_CASES)/restart/keep_suspended.sed rtl/mm_transmit.sv > $(RESTART_CHECK)/bad/rtl/mm_transmit.sv
	@! cmp -s rtl/mm_transmit.sv $(RESTART_CHECK)/bad/rtl/mm_transmit.sv || \
	  { echo "FAIL restart-bad: the edit matched nothing in rtl/mm_transmit.sv"; exit 1; }
	$(call restart_build,$(RESTART_CHECK)/good)
	$(call restart_build,$(RESTART_CHECK)/bad)
	@sh -c "$(call restart_run,$(RESTART_CHECK)/good)" > $(RESTART_CHECK)/good.log || \
	  { echo "FAIL restart-bad: the unchanged RTL fails the restart run (log $(RESTART_CHECK)/good.log)"; exit 1; }
	@grep '^restart' $(RESTART_CHECK)/good.log
	@$(EXPECT_FAILURE) $(RESTART_CHECK)/bad.log "with no suspended frame" sh -c "$(call restart_run,$(RESTART_CHECK)/bad)"

# worst setup and hold path of each level, mode and corner, excerpted from
# sign-off's own timing reports as an .rst fragment for the run records
RECORDS = build/records
RECORDS_PORT_RUN ?=
RECORDS_TOP_RUN ?=
RECORDS_MODES = func shift
RECORDS_CORNERS = slow typ fast
WORST_PATHS = python3 scripts/timing_paths.py worst --modes $(RECORDS_MODES) --corners $(RECORDS_CORNERS)
.PHONY: worst-paths worst-paths-bad
worst-paths:
	@failed=0; \
	$(WORST_PATHS) --level egr_port --signoff $(CHECK_PORT_SIGNOFF) --run "$(RECORDS_PORT_RUN)" \
	  --out $(RECORDS)/worst_paths_egr_port.rst || failed=1; \
	$(WORST_PATHS) --level egr_top --signoff $(CHECK_TOP_SIGNOFF) --run "$(RECORDS_TOP_RUN)" \
	  --out $(RECORDS)/worst_paths_egr_top.rst || failed=1; \
	exit $$failed

# the top's reports linked into a copy, then its func slow setup report cut
# before its last slack line, and its shift fast folder taken away
RECORDS_BAD = $(RECORDS)/bad
worst-paths-bad:
	@rm -rf $(RECORDS_BAD)/signoff && mkdir -p $(RECORDS_BAD)/signoff
	@cp -rs $(abspath $(CHECK_TOP_SIGNOFF))/timing $(RECORDS_BAD)/signoff/timing
	@ln -s $(abspath $(CHECK_TOP_SIGNOFF))/report.json $(RECORDS_BAD)/signoff/report.json
	@report=$$(ls -d $(RECORDS_BAD)/signoff/timing/func/slow_*)/setup.rpt; \
	  rm $$report && head -n -5 $(CHECK_TOP_SIGNOFF)/timing/func/slow_*/setup.rpt > $$report
	@$(EXPECT_FAILURE) $(RECORDS_BAD)/worst_cut_report.log \
	  "FAIL worst_paths egr_top func slow setup: .*no data required time or no slack" \
	  $(WORST_PATHS) --level egr_top --signoff $(RECORDS_BAD)/signoff --out $(RECORDS_BAD)/worst_paths_cut.rst
	@rm -rf $(RECORDS_BAD)/signoff/timing/shift/fast_*
	@$(EXPECT_FAILURE) $(RECORDS_BAD)/worst_no_corner.log \
	  "FAIL worst_paths egr_top shift fast setup: no single timing folder for shift fast" \
	  $(WORST_PATHS) --level egr_top --signoff $(RECORDS_BAD)/signoff --out $(RECORDS_BAD)/worst_paths_corner.rst

# enable setup and hold slack and clock pin slew of every clock gate, each
# level alone in func at slow and fast, from the sign-off folders' layouts
# and extractions, as a TSV and an .rst fragment for the run records
# (about 40 s a session on the sign-off outputs)
GATE_TIMING_OUT = $(RECORDS)/gate_timing
GATE_TIMING_TABLE = $(RECORDS)/gate_timing
GATE_TIMING = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/gate_timing.tcl
.PHONY: gate-timing gate-timing-bad
gate-timing:
	@mkdir -p $(GATE_TIMING_OUT)
	@start=$$(date +%s); failed=0; \
	for level in egr_port egr_top; do for corner in slow fast; do \
	  signoff=$$( [ $$level = egr_port ] && echo $(CHECK_PORT_SIGNOFF) || echo $(CHECK_TOP_SIGNOFF) ); \
	  log=$(GATE_TIMING_OUT)/$$level.$$corner.log; rm -f $(GATE_TIMING_OUT)/$$level.$$corner.tsv; \
	  $(CHECK_KIT) GATE_TIMING_LEVEL=$$level GATE_TIMING_CORNER=$$corner GATE_TIMING_SIGNOFF=$$signoff \
	    GATE_TIMING_OUT=$(GATE_TIMING_OUT) $(GATE_TIMING) > $$log 2>&1 || failed=1; \
	  grep '^\(PASS\|FAIL\) gate_timing' $$log || { echo "FAIL gate_timing $$level $$corner: no verdict (log $$log)"; failed=1; }; \
	done; done; \
	if [ $$failed = 0 ]; then \
	  GATE_TIMING_TABLE=$(GATE_TIMING_TABLE) GATE_TIMING_OUT=$(GATE_TIMING_OUT) \
	    GATE_TIMING_RUNS="$(strip $(RECORDS_PORT_RUN) $(RECORDS_TOP_RUN))" tclsh scripts/gate_timing.tcl || failed=1; \
	fi; \
	echo "gate-timing: $$(( $$(date +%s) - start )) s, table in $(GATE_TIMING_TABLE).tsv and .rst"; \
	exit $$failed

# a gate of the partition whose enable pin is cut from its net, and a table
# read from a session file with a line cut short
GATE_TIMING_BAD = $(RECORDS)/gate_timing_bad
gate-timing-bad:
	@rm -rf $(GATE_TIMING_BAD) && mkdir -p $(GATE_TIMING_BAD)
	@$(EXPECT_FAILURE) $(GATE_TIMING_BAD)/untimed_enable.log "FAIL gate_timing egr_port slow: no timed enable at 1 of [0-9]* clock gates" \
	  env $(CHECK_KIT) GATE_TIMING_LEVEL=egr_port GATE_TIMING_CORNER=slow GATE_TIMING_SIGNOFF=$(CHECK_PORT_SIGNOFF) \
	  GATE_TIMING_OUT=$(GATE_TIMING_BAD) GATE_TIMING_EDIT=$(CHECK_CASES)/gate_timing/untimed_enable.tcl $(GATE_TIMING)
	@for file in egr_port.slow egr_port.fast egr_top.slow egr_top.fast; do \
	  [ -s $(GATE_TIMING_OUT)/$$file.tsv ] || { echo "FAIL gate-timing-bad: no $(GATE_TIMING_OUT)/$$file.tsv from make gate-timing"; exit 1; }; \
	  cp $(GATE_TIMING_OUT)/$$file.tsv $(GATE_TIMING_BAD)/$$file.tsv; \
	done
	@sed -i '2s/\t[^\t]*$$//' $(GATE_TIMING_BAD)/egr_port.fast.tsv
	@$(EXPECT_FAILURE) $(GATE_TIMING_BAD)/cut_line.log "FAIL gate_timing: unreadable line in $(GATE_TIMING_BAD)/egr_port.fast.tsv" \
	  env GATE_TIMING_TABLE=$(GATE_TIMING_BAD)/gate_timing GATE_TIMING_OUT=$(GATE_TIMING_BAD) tclsh scripts/gate_timing.tcl

# restart run at several seeds on one build of the RTL, each seed under a
# time-out, and a table of verdicts, cycles and the worst clock-valid to
# preamble time of each port (seeds 1 to 48 are the acceptance set)
# A seed without BENCH PASS near the end of its log, a crash, a time-out or
# a line the table cannot read fails the target.
RESTART_SEEDS ?= $(shell seq 1 48)
RESTART_JOBS ?= $(RESTART_THREADS)
RESTART_SECONDS ?= 300
RESTART_SEEDS_OUT = $(CHECK_OUT)/restart_seeds
RESTART_RTL_COMMIT = $$(git log -1 --format=%h -- rtl)$$(git diff --quiet HEAD -- rtl || echo ' with uncommitted changes')

.PHONY: restart-seeds
restart-seeds:
	@rm -rf $(RESTART_SEEDS_OUT) && mkdir -p $(RESTART_SEEDS_OUT)/rtl
	cp rtl/*.sv $(RESTART_SEEDS_OUT)/rtl/
	$(call restart_build,$(RESTART_SEEDS_OUT))
	@printf '%s\n' $(RESTART_SEEDS) | xargs -P $(RESTART_JOBS) -I SEED sh -c \
	  'timeout $(RESTART_SECONDS) $(RESTART_SEEDS_OUT)/obj/bench +test=restart +period_ns=8 +seed=SEED \
	  > $(RESTART_SEEDS_OUT)/seedSEED.log 2>&1; echo $$? > $(RESTART_SEEDS_OUT)/seedSEED.status'
	@python3 scripts/restart_seeds.py --folder $(RESTART_SEEDS_OUT) --seeds $(RESTART_SEEDS) \
	  --rtl "$(RESTART_RTL_COMMIT)" --table $(RESTART_SEEDS_OUT)/seeds.rst

# the table on a seed cut off by its time-out, and on a passing log without
# its cycle count, from the bench and seed 1 of make restart-seeds
RESTART_SEEDS_BAD = $(CHECK_OUT)/restart_seeds_bad
RESTART_TABLE = python3 scripts/restart_seeds.py --folder $(RESTART_SEEDS_BAD)

.PHONY: restart-seeds-bad
restart-seeds-bad:
	@[ -x $(RESTART_SEEDS_OUT)/obj/bench ] && tail -n 20 $(RESTART_SEEDS_OUT)/seed1.log | grep -qx 'BENCH PASS' || \
	  { echo "FAIL restart-seeds-bad: no bench or passing seed 1 from make restart-seeds in $(RESTART_SEEDS_OUT)"; exit 1; }
	@rm -rf $(RESTART_SEEDS_BAD) && mkdir -p $(RESTART_SEEDS_BAD)
	@timeout 2 $(RESTART_SEEDS_OUT)/obj/bench +test=restart +period_ns=8 +seed=1 > $(RESTART_SEEDS_BAD)/seed1.log 2>&1; \
	  echo $$? > $(RESTART_SEEDS_BAD)/seed1.status
	@grep -v '^restart run:' $(RESTART_SEEDS_OUT)/seed1.log > $(RESTART_SEEDS_BAD)/seed2.log; echo 0 > $(RESTART_SEEDS_BAD)/seed2.status
	@$(EXPECT_FAILURE) $(RESTART_SEEDS_BAD)/seeds_timeout.log "seed 1 FAIL (time-out" \
	  $(RESTART_TABLE) --seeds 1 --table $(RESTART_SEEDS_BAD)/timeout.rst
	@$(EXPECT_FAILURE) $(RESTART_SEEDS_BAD)/seeds_no_cycles.log "seed 2 FAIL (no cycle count)" \
	  $(RESTART_TABLE) --seeds 2 --table $(RESTART_SEEDS_BAD)/no_cycles.rst

# the partition cell in the top's stream against the partition's own stream,
# and the top against a partition stream with one wire taken out
STREAM_OUT = $(CHECK_OUT)/stream
STREAM_COMPARE = $(or $(PYTHON_EXE),python3) scripts/stream_compare.py
.PHONY: stream-check stream-check-bad
stream-check:
	@mkdir -p $(STREAM_OUT)
	@$(STREAM_COMPARE) --top build/egr_top/final.gds --partition build/egr_port/final.gds --report $(STREAM_OUT)/compare.rpt

stream-check-bad:
	@mkdir -p $(STREAM_OUT)/bad
	@$(or $(PYTHON_EXE),python3) tests/cases/stream/remove_shape.py build/egr_port/final.gds \
	  $(STREAM_OUT)/bad/egr_port.gds > $(STREAM_OUT)/bad/remove_shape.log 2>&1 || { cat $(STREAM_OUT)/bad/remove_shape.log; exit 1; }
	@$(EXPECT_FAILURE) $(STREAM_OUT)/bad/removed_wire.log "^FAIL [0-9]* [a-z]* in the top's copy only, in egr_port on 10/0" \
	  $(STREAM_COMPARE) --top build/egr_top/final.gds --partition $(STREAM_OUT)/bad/egr_port.gds \
	  --report $(STREAM_OUT)/bad/removed_wire.rpt
