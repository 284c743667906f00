# a core reset whose fall meets an APB read of ID at one apb_clk edge, taken
# by each flip-flop of the bridge on either side of that edge, and its bad
# case on release 1.4's bridge, which can leave req high with top_regs
# waiting in RELEASE

APB_RESET_OUT = build/apb_reset
APB_RESET_CASES = tests/cases/apb_reset
APB_RESET_RELEASE = 4ab49a0
APB_RESET_RTL = rtl/egr_pkg.sv tests/cases/bench/cells.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/top_regs.sv
APB_RESET_BUILD = iverilog -g2012 -s apb_reset_case
APB_RESET_FINDING = IDLE with psel_q, fall before the edge, old value in req: the next read of ID got no apb_pready
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

.PHONY: apb-reset-case apb-reset-case-bad apb-reset-sources

# release 1.4's bridge, committed so that the bad case runs in a checkout
# without history
apb-reset-sources:
	@mkdir -p $(APB_RESET_CASES)/release-1.4
	@{ echo "// release 1.4's rtl/apb_bridge.sv (commit $(APB_RESET_RELEASE)), written by make apb-reset-sources"; \
	  git show $(APB_RESET_RELEASE):rtl/apb_bridge.sv; } > $(APB_RESET_CASES)/release-1.4/apb_bridge.sv

apb-reset-case:
	@mkdir -p $(APB_RESET_OUT)
	@start=$$(date +%s%N); \
	$(APB_RESET_BUILD) -o $(APB_RESET_OUT)/case.vvp $(APB_RESET_RTL) rtl/apb_bridge.sv \
	  $(APB_RESET_CASES)/apb_reset_case.sv > $(APB_RESET_OUT)/build.log 2>&1 || \
	  { echo "FAIL apb-reset-case: the build failed (log $(APB_RESET_OUT)/build.log)"; exit 1; }; \
	if timeout 120 vvp -n $(APB_RESET_OUT)/case.vvp > $(APB_RESET_OUT)/case.log 2>&1 \
	    && ! grep -q '^FAIL' $(APB_RESET_OUT)/case.log && grep -q '^PASS apb-reset-case' $(APB_RESET_OUT)/case.log; then \
	  echo "$$(grep '^PASS apb-reset-case' $(APB_RESET_OUT)/case.log) ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"; \
	else \
	  grep '^FAIL' $(APB_RESET_OUT)/case.log | head -n 20; \
	  echo "FAIL apb-reset-case (log $(APB_RESET_OUT)/case.log)"; exit 1; \
	fi

# The old bridge decides on the raw core_up. With the fall before the IDLE
# edge taken by state[0] and missed by req, it leaves the edge in ERROR with
# req high, and the next read must wait for the watchdog.
apb-reset-case-bad:
	@mkdir -p $(APB_RESET_OUT)/bad
	@$(APB_RESET_BUILD) -DBRIDGE_WITHOUT_CORE_READY -o $(APB_RESET_OUT)/bad/case.vvp $(APB_RESET_RTL) \
	  $(APB_RESET_CASES)/release-1.4/apb_bridge.sv $(APB_RESET_CASES)/apb_reset_case.sv > $(APB_RESET_OUT)/bad/build.log 2>&1 || \
	  { echo "FAIL apb-reset-case-bad: the build failed (log $(APB_RESET_OUT)/bad/build.log)"; exit 1; }
	@$(EXPECT_FAILURE) $(APB_RESET_OUT)/bad/apb-reset-case-bad.log "$(APB_RESET_FINDING)" \
	  timeout 120 vvp -n $(APB_RESET_OUT)/bad/case.vvp
	@grep -q '^FAIL apb-reset-case: [0-9]* of [0-9]* scenarios failed' $(APB_RESET_OUT)/bad/apb-reset-case-bad.log || \
	  { echo "FAIL apb-reset-case-bad: the run did not reach its end (log $(APB_RESET_OUT)/bad/apb-reset-case-bad.log)"; exit 1; }
