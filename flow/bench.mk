# bad case of the testbench's GMII reset check, and the proofs that answer
# surviving mutants

BENCH_OUT = build/bench
BENCH_CASES = tests/cases/bench
BENCH_THREADS ?= 1
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_CASES)/cells.sv $(BENCH_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(BENCH_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module egr_tb -Itb -Irtl -j $(BENCH_THREADS) \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench-bad mutant-proofs mutant-proofs-bad

# GMII driven busy in the first core reset, after the port's tx reset has acted
bench-bad:
	@mkdir -p $(BENCH_OUT)/gmii_busy
	@$(BENCH_VERILATOR) --Mdir $(BENCH_OUT)/gmii_busy -o bench $(BENCH_MODELS) $(BENCH_RTL) tb/egr_tb.sv \
	  $(BENCH_CASES)/gmii_busy_in_reset.sv > $(BENCH_OUT)/gmii_busy/build.log 2>&1 || \
	  { tail -5 $(BENCH_OUT)/gmii_busy/build.log; exit 1; }
	@$(BENCH_OUT)/gmii_busy/bench +test=normal +period_ns=8 > $(BENCH_OUT)/gmii_busy/run.log 2>&1; \
	if grep -q '^BENCH PASS' $(BENCH_OUT)/gmii_busy/run.log; then \
	  echo "FAIL bench-bad: the bench passed GMII busy during core reset"; exit 1; fi; \
	grep -q 'port 2: GMII not idle during core reset' $(BENCH_OUT)/gmii_busy/run.log || \
	  { echo "FAIL bench-bad: the bench failed without naming the busy GMII"; tail -5 $(BENCH_OUT)/gmii_busy/run.log; exit 1; }; \
	echo "bench-bad: rejected as expected ($$(grep -m1 'GMII not idle' $(BENCH_OUT)/gmii_busy/run.log))"

# surviving mutants of run top-08 answered by proof
# Mutant 91 captures the scheduler's frame fields in every cycle instead of
# in the cycle after a queue read. Three proofs together show that no output
# of egr_port changes: the two schedulers agree on pop and start and on the
# frame fields in every start cycle, the fetch unit reads the frame fields
# only in a start cycle, and the queue memory's read data changes only after
# a read.
FORMAL_OUT = build/formal
FORMAL_CASES = tests/formal
FORMAL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FORMAL_CAPTURE = if (read_express || read_preempt) begin
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

# the mutant, and run-time copies of the kit's memory model that Yosys can
# read: celldefine would make it a black box, and its two real variables only
# record the time of the last edge
.PHONY: formal-inputs
formal-inputs:
	@mkdir -p $(FORMAL_OUT)/mutant $(FORMAL_OUT)/bad $(FORMAL_OUT)/kit $(FORMAL_OUT)/scripts
	@[ $$(grep -c "^    $(FORMAL_CAPTURE)$$" rtl/tx_scheduler.sv) -eq 1 ] || \
	  { echo "FAIL formal-inputs: the capture's enable is not on exactly one line of rtl/tx_scheduler.sv"; exit 1; }
	@sed -e 's/^module tx_scheduler$$/module tx_scheduler_mutant/' -e "s/^    $(FORMAL_CAPTURE)$$/    if (1'b1) begin/" \
	  rtl/tx_scheduler.sv > $(FORMAL_OUT)/mutant/tx_scheduler_mutant.sv
	@[ $$(diff rtl/tx_scheduler.sv $(FORMAL_OUT)/mutant/tx_scheduler_mutant.sv | grep -c '^>') -eq 2 ] || \
	  { echo "FAIL formal-inputs: the mutant's edits did not match rtl/tx_scheduler.sv"; exit 1; }
	@for script in capture_enable.sby read_hold.sby; do \
	  sed 's|^build/formal/|$(FORMAL_OUT)/|' $(FORMAL_CASES)/$$script > $(FORMAL_OUT)/scripts/$$script || exit 1; \
	done
	@for model in RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v; do \
	  [ -s $(FORMAL_KIT)/$$model ] || { echo "FAIL formal-inputs: $(FORMAL_KIT)/$$model is missing"; exit 1; }; \
	  sed -e '/celldefine/d' -e '/^real time_[ab];/d' -e '/time_[ab]=\$$realtime;/d' \
	    $(FORMAL_KIT)/$$model > $(FORMAL_OUT)/kit/$$model; \
	done

mutant-proofs: formal-inputs
	@failed=0; \
	sby -f -d $(FORMAL_OUT)/capture_enable $(FORMAL_OUT)/scripts/capture_enable.sby > $(FORMAL_OUT)/capture_enable.log 2>&1 \
	  && echo "PASS capture_enable: schedulers agree on pop, start and the frame fields at every start" \
	  || { echo "FAIL capture_enable (log $(FORMAL_OUT)/capture_enable.log)"; failed=1; }; \
	yosys -q -l $(FORMAL_OUT)/fetch_gating.log $(FORMAL_CASES)/fetch_gating.ys > /dev/null 2>&1 \
	  && grep -q 'Equivalence successfully proven' $(FORMAL_OUT)/fetch_gating.log \
	  && echo "PASS fetch_gating: pb_fetch reads the frame fields only in a start cycle" \
	  || { echo "FAIL fetch_gating (log $(FORMAL_OUT)/fetch_gating.log)"; failed=1; }; \
	sby -f -d $(FORMAL_OUT)/read_hold $(FORMAL_OUT)/scripts/read_hold.sby > $(FORMAL_OUT)/read_hold.log 2>&1 \
	  && echo "PASS read_hold: the queue memory's read data changes only after a read" \
	  || { echo "FAIL read_hold (log $(FORMAL_OUT)/read_hold.log)"; failed=1; }; \
	exit $$failed

# a capture that never loads, a fetch unit shown the frame only at an express
# start, and read data that must hold after a read
mutant-proofs-bad: formal-inputs
	@sed -e 's/^module tx_scheduler$$/module tx_scheduler_mutant/' -e "s/^    $(FORMAL_CAPTURE)$$/    if (1'b0) begin/" \
	  rtl/tx_scheduler.sv > $(FORMAL_OUT)/bad/tx_scheduler_mutant.sv
	@[ $$(diff rtl/tx_scheduler.sv $(FORMAL_OUT)/bad/tx_scheduler_mutant.sv | grep -c '^>') -eq 2 ] || \
	  { echo "FAIL mutant-proofs-bad: the capture's edits did not match rtl/tx_scheduler.sv"; exit 1; }
	@sed 's|^$(FORMAL_OUT)/mutant/|$(FORMAL_OUT)/bad/|' $(FORMAL_OUT)/scripts/capture_enable.sby > $(FORMAL_OUT)/bad/capture_enable.sby
	@$(EXPECT_FAILURE) $(FORMAL_OUT)/bad/capture_enable.log "DONE (FAIL" \
	  sby -f -d $(FORMAL_OUT)/bad/capture_enable $(FORMAL_OUT)/bad/capture_enable.sby
	@sed 's/^  assign started = start_express || start_preempt;$$/  assign started = start_express;/' \
	  $(FORMAL_CASES)/fetch_gating.sv > $(FORMAL_OUT)/bad/fetch_gating.sv
	@sed 's|$(FORMAL_CASES)/fetch_gating.sv|$(FORMAL_OUT)/bad/fetch_gating.sv|' $(FORMAL_CASES)/fetch_gating.ys > $(FORMAL_OUT)/bad/fetch_gating.ys
	@$(EXPECT_FAILURE) $(FORMAL_OUT)/bad/fetch_gating.log "unproven .equiv cells" \
	  yosys -q $(FORMAL_OUT)/bad/fetch_gating.ys
	@sed 's/if (!first && !last_read) assert/if (!first) assert/' $(FORMAL_CASES)/read_hold.sv > $(FORMAL_OUT)/bad/read_hold.sv
	@sed 's|^$(FORMAL_CASES)/read_hold.sv$$|$(FORMAL_OUT)/bad/read_hold.sv|' $(FORMAL_OUT)/scripts/read_hold.sby > $(FORMAL_OUT)/bad/read_hold.sby
	@$(EXPECT_FAILURE) $(FORMAL_OUT)/bad/read_hold.log "DONE (FAIL" \
	  sby -f -d $(FORMAL_OUT)/bad/read_hold $(FORMAL_OUT)/bad/read_hold.sby
