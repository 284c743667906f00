# surviving mutants 4 and 16 of release 1.5's partition draw, both a reset
# taken off one flip-flop
# Sign-off ties the flip-flop's reset pin inactive, so it goes on loading its
# input at every clock edge of the reset. The mutants below are made the same
# way, with the flip-flop moved into a block of its own without a reset.
# Mutant 4 (u_scheduler.start_express) is proved to change no output of the
# port: the start it keeps in the first cycle of a reset loads only storage
# without a reset, which is loaded again before any read. Mutant 16
# (u_tx_fifo.u_write_sync.stage1) changes the GMII timing when the tx clock
# stops again between the two edges that release the tx reset, and the
# write-sync case shows it.

RESETS_OUT = build/mutants_resets
RESETS_FORMAL = tests/formal/port_resets
RESETS_CASE = tests/cases/port_resets
RESETS_CASE_RTL = tests/cases/bench/cells.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/lane_control.sv
RESETS_CASE_BUILD = iverilog -g2012 -s write_sync_case
RESETS_FINDING = tx clock paused after the restart: first byte at tx edge 2 after the tx reset ended
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

.PHONY: mutant-resets mutant-resets-bad resets-inputs

# the two mutants, the start held through the reset for the bad case, and
# the transmitter taking a record that is not valid
resets-inputs:
	@mkdir -p $(RESETS_OUT)/mutant $(RESETS_OUT)/bad $(RESETS_OUT)/scripts
	@sed -e 's/^module tx_scheduler$$/module tx_scheduler_mutant/' \
	  -e '/^      start_express <= 1.b0;$$/d' \
	  -e '/^      start_express <= (read_express || held_express) && express_give;$$/d' \
	  -e 's/^  assign preempt_give = preempt_free && !preempt_miss && lane_running;$$/&\n\n  always_ff @(posedge clk) begin\n    start_express <= (read_express || held_express) \&\& express_give;\n  end/' \
	  rtl/tx_scheduler.sv > $(RESETS_OUT)/mutant/tx_scheduler_mutant.sv
	@[ $$(diff rtl/tx_scheduler.sv $(RESETS_OUT)/mutant/tx_scheduler_mutant.sv | grep -c '^>') -eq 5 ] && \
	  [ $$(diff rtl/tx_scheduler.sv $(RESETS_OUT)/mutant/tx_scheduler_mutant.sv | grep -c '^<') -eq 3 ] || \
	  { echo "FAIL resets-inputs: the start mutant's edits did not match rtl/tx_scheduler.sv"; exit 1; }
	@sed -e 's/^module sync_2ff #($$/module sync_2ff_mutant #(/' \
	  -e '/^      stage1 <= RESET_VALUE;$$/d' -e '/^      stage1 <= async_in;$$/d' \
	  -e 's/^  always_ff @(posedge clk or negedge rst_n) begin$$/  always_ff @(posedge clk) begin\n    stage1 <= async_in;\n  end\n\n&/' \
	  rtl/sync_2ff.sv > $(RESETS_OUT)/mutant/sync_2ff_mutant.sv
	@[ $$(diff rtl/sync_2ff.sv $(RESETS_OUT)/mutant/sync_2ff_mutant.sv | grep -c '^>') -eq 5 ] && \
	  [ $$(diff rtl/sync_2ff.sv $(RESETS_OUT)/mutant/sync_2ff_mutant.sv | grep -c '^<') -eq 3 ] || \
	  { echo "FAIL resets-inputs: the synchronizer mutant's edits did not match rtl/sync_2ff.sv"; exit 1; }
	@sed 's/^  sync_2ff #(.WIDTH(5)) u_write_sync ($$/  sync_2ff_mutant #(.WIDTH(5)) u_write_sync (/' \
	  rtl/tx_async_fifo.sv > $(RESETS_OUT)/mutant/tx_async_fifo.sv
	@[ $$(diff rtl/tx_async_fifo.sv $(RESETS_OUT)/mutant/tx_async_fifo.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL resets-inputs: u_write_sync is not on one line of rtl/tx_async_fifo.sv"; exit 1; }
	@sed -e 's/^module tx_scheduler$$/module tx_scheduler_mutant/' -e '/^      start_express <= 1.b0;$$/d' \
	  rtl/tx_scheduler.sv > $(RESETS_OUT)/bad/tx_scheduler_mutant.sv
	@[ $$(diff rtl/tx_scheduler.sv $(RESETS_OUT)/bad/tx_scheduler_mutant.sv | grep -c '^<') -eq 2 ] || \
	  { echo "FAIL resets-inputs: the held start's edit did not match rtl/tx_scheduler.sv"; exit 1; }
	@sed 's/^  assign express_record_take = step && start_express;$$/  assign express_record_take = step;/' \
	  rtl/mm_transmit.sv > $(RESETS_OUT)/bad/mm_transmit.sv
	@[ $$(diff rtl/mm_transmit.sv $(RESETS_OUT)/bad/mm_transmit.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL resets-inputs: the record take is not on one line of rtl/mm_transmit.sv"; exit 1; }
	@sed 's|^build/mutants_resets/|$(RESETS_OUT)/|' $(RESETS_FORMAL)/start_reset.sby > $(RESETS_OUT)/scripts/start_reset.sby
	@sed 's|^$(RESETS_OUT)/mutant/|$(RESETS_OUT)/bad/|' $(RESETS_OUT)/scripts/start_reset.sby > $(RESETS_OUT)/bad/start_reset.sby
	@sed 's|^rtl/mm_transmit.sv$$|$(RESETS_OUT)/bad/mm_transmit.sv|' $(RESETS_FORMAL)/record_take.sby > $(RESETS_OUT)/bad/record_take.sby

mutant-resets: resets-inputs
	@failed=0; \
	start=$$(date +%s); \
	if timeout 110 sby -f -d $(RESETS_OUT)/start_reset $(RESETS_OUT)/scripts/start_reset.sby > $(RESETS_OUT)/start_reset.log 2>&1 \
	    && sby -f -d $(RESETS_OUT)/record_take $(RESETS_FORMAL)/record_take.sby > $(RESETS_OUT)/record_take.log 2>&1; then \
	  echo "PASS mutant 4: with the start's reset tied off, the scheduler and fetch unit give the design's outputs out of reset ($$(( $$(date +%s) - start )) s)"; \
	else \
	  echo "FAIL mutant 4 (logs $(RESETS_OUT)/start_reset.log, $(RESETS_OUT)/record_take.log)"; failed=1; \
	fi; \
	start=$$(date +%s%N); \
	mkdir -p $(RESETS_OUT)/write_sync; \
	if $(RESETS_CASE_BUILD) -o $(RESETS_OUT)/write_sync/case.vvp $(RESETS_CASE_RTL) rtl/tx_async_fifo.sv \
	      $(RESETS_CASE)/write_sync_case.sv > $(RESETS_OUT)/write_sync/build.log 2>&1 \
	    && timeout 60 vvp -n $(RESETS_OUT)/write_sync/case.vvp > $(RESETS_OUT)/write_sync/case.log 2>&1 \
	    && ! grep -q '^FAIL' $(RESETS_OUT)/write_sync/case.log && grep -q '^PASS write-sync-case' $(RESETS_OUT)/write_sync/case.log; then \
	  echo "PASS mutant 16: $$(grep '^PASS write-sync-case' $(RESETS_OUT)/write_sync/case.log | sed 's/^PASS write-sync-case: //') ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"; \
	else \
	  grep '^FAIL' $(RESETS_OUT)/write_sync/case.log | head -n 20; \
	  echo "FAIL mutant 16 (logs $(RESETS_OUT)/write_sync/build.log, $(RESETS_OUT)/write_sync/case.log)"; failed=1; \
	fi; \
	exit $$failed

# the start held through the reset, a transmitter that takes a record
# without a valid one, and the write-sync case on mutant 16
mutant-resets-bad: resets-inputs
	@$(EXPECT_FAILURE) $(RESETS_OUT)/bad/start_reset.log "DONE (FAIL" \
	  sby -f -d $(RESETS_OUT)/bad/start_reset $(RESETS_OUT)/bad/start_reset.sby
	@$(EXPECT_FAILURE) $(RESETS_OUT)/bad/record_take.log "DONE (FAIL" \
	  sby -f -d $(RESETS_OUT)/bad/record_take $(RESETS_OUT)/bad/record_take.sby
	@mkdir -p $(RESETS_OUT)/bad/write_sync
	@$(RESETS_CASE_BUILD) -o $(RESETS_OUT)/bad/write_sync/case.vvp $(RESETS_CASE_RTL) $(RESETS_OUT)/mutant/sync_2ff_mutant.sv \
	  $(RESETS_OUT)/mutant/tx_async_fifo.sv $(RESETS_CASE)/write_sync_case.sv > $(RESETS_OUT)/bad/write_sync/build.log 2>&1 || \
	  { echo "FAIL mutant-resets-bad: the write-sync case did not build (log $(RESETS_OUT)/bad/write_sync/build.log)"; exit 1; }
	@$(EXPECT_FAILURE) $(RESETS_OUT)/bad/write_sync.log "$(RESETS_FINDING)" \
	  timeout 60 vvp -n $(RESETS_OUT)/bad/write_sync/case.vvp
	@grep -q '^FAIL write-sync-case: 1 of 5 tx resets failed$$' $(RESETS_OUT)/bad/write_sync.log || \
	  { echo "FAIL mutant-resets-bad: mutant 16 failed other scenarios too (log $(RESETS_OUT)/bad/write_sync.log)"; exit 1; }
	@echo "PASS mutant-resets-bad: each check rejected its bad input"
