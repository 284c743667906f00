# clock tree, flat timing and four-state checks of both levels together

CHECK_OUT = build/checks
CHECK_THREADS ?= 4
CHECK_STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_CASES = tests/cases
EXPECT_FAILURE = flow/lib/expect_failure.sh

# inputs
# CHECK_STAGE = final reads the routed results. CHECK_STAGE = preroute reads
# netlists and placement estimates written from the clock-tree databases.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),preroute)
CHECK_INPUTS = $(CHECK_OUT)/preroute
CHECK_DEPENDS = checks-preroute
CHECK_NETLISTS = CHECK_TOP_NETLIST=$(CHECK_INPUTS)/egr_top.v CHECK_PORT_NETLIST=$(CHECK_INPUTS)/egr_port.v \
  CHECK_TOP_SPEF=$(CHECK_INPUTS)/egr_top.CORNER.spef CHECK_PORT_SPEF=$(CHECK_INPUTS)/egr_port.CORNER.spef
else
CHECK_DEPENDS =
CHECK_NETLISTS = CHECK_TOP_NETLIST=build/egr_top/final.v CHECK_PORT_NETLIST=build/egr_port/final.v \
  CHECK_TOP_SPEF=build/egr_top/final.CORNER.spef CHECK_PORT_SPEF=build/egr_port/final.CORNER.spef
endif
CHECK_RESULTS = $(CHECK_OUT)/$(CHECK_STAGE)
CHECK_CLOCK_CORNERS ?= slow typ fast
CHECK_TIMING_CORNERS ?= slow fast
CHECK_MODES = func shift

.PHONY: checks checks-bad checks-preroute clock-check clock-check-bad flat-timing flat-timing-bad xprop xprop-bad

checks: clock-check flat-timing xprop
checks-bad: clock-check-bad flat-timing-bad xprop-bad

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
	  PREROUTE_PARTITION_LIB=build/egr_port/views/egr_port_slow.lib \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/preroute_parasitics.tcl \
	  > $(CHECK_OUT)/preroute/egr_top.log 2>&1 || { tail -5 $(CHECK_OUT)/preroute/egr_top.log; exit 1; }

# clock tree, every corner and mode, one session each
# about 20 s a session on the stand-ins before routing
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

# flat timing, with each level alone for comparison
# about 30 s a corner and mode on the stand-ins before routing
flat-timing: $(CHECK_DEPENDS)
	@mkdir -p $(CHECK_RESULTS)/timing
	@start=$$(date +%s); failed=0; \
	for corner in $(CHECK_TIMING_CORNERS); do for mode in $(CHECK_MODES); do \
	  for level in egr_port egr_top; do \
	    $(CHECK_NETLISTS) CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      CHECK_FIGURES=$(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.fig \
	      $(CHECK_STA) scripts/level_timing.tcl > $(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.log 2>&1 || \
	      { grep '^FAIL' $(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.log || \
	        echo "FAIL level_timing $$level $$corner $$mode (log $(CHECK_RESULTS)/timing/$$level.$$corner.$$mode.log)"; failed=1; }; \
	  done; \
	  $(CHECK_NETLISTS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_REPORT=$(CHECK_RESULTS)/timing/$$corner.$$mode.rpt \
	    CHECK_TOP_FIGURES=$(CHECK_RESULTS)/timing/egr_top.$$corner.$$mode.fig \
	    CHECK_PORT_FIGURES=$(CHECK_RESULTS)/timing/egr_port.$$corner.$$mode.fig \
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

# four-state simulation of the top's netlist
# The synthesized netlists serve until the routed ones exist (about 10 s).
XPROP_STAGE ?= synth
XPROP_TOP = build/egr_top/$(XPROP_STAGE).v
XPROP_PORT = build/egr_port/$(XPROP_STAGE).v
xprop:
	@start=$$(date +%s); \
	XPROP_TOP_NETLIST=$(XPROP_TOP) XPROP_PORT_NETLIST=$(XPROP_PORT) XPROP_WORK=$(CHECK_OUT)/xprop_$(XPROP_STAGE) \
	  scripts/xprop/run.sh; status=$$?; \
	echo "xprop: $$(( $$(date +%s) - start )) s on $(XPROP_TOP) and $(XPROP_PORT)"; \
	exit $$status

xprop-bad:
	@mkdir -p $(CHECK_OUT)/xprop_bad
	@sed -f $(CHECK_CASES)/xprop/unreset_class_count.sed $(XPROP_PORT) > $(CHECK_OUT)/xprop_bad/egr_port.v
	@! cmp -s $(XPROP_PORT) $(CHECK_OUT)/xprop_bad/egr_port.v || \
	  { echo "FAIL xprop-bad: the edit matched nothing in $(XPROP_PORT)"; exit 1; }
	@$(EXPECT_FAILURE) $(CHECK_OUT)/xprop_bad/run_bad.log "fe_desc_ready\[0\] is x" \
	  env XPROP_TOP_NETLIST=$(XPROP_TOP) XPROP_PORT_NETLIST=$(CHECK_OUT)/xprop_bad/egr_port.v \
	  XPROP_WORK=$(CHECK_OUT)/xprop_bad scripts/xprop/run.sh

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
