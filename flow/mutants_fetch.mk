# surviving mutants 15 and 29 of the top's draw, both in port logic, answered
# on the units themselves
# Mutant 15 inverts bit 1 of the verify prescaler in mm_verify. The prescaler
# then counts 2, 1, 0, 3 in each group of four, so it still reaches 127 in the
# design's cycle and every wait keeps its length. A miter proves the outputs
# equal in every cycle.
# Mutant 29 lets the last word of an express frame clear both frame slots of
# pb_fetch. The slot under the response pointer is read only after the frame
# in the other slot has issued its last read, which a frame of eight or more
# 64-bit words cannot do while an older frame still waits for a response. A
# miter proves the outputs equal for frames of 60 bytes or more, and a
# simulation shows them differing with 56-byte frames.

MUTANT_FETCH_OUT = build/mutants_fetch
MUTANT_FETCH_CASES = tests/formal/port_verify_fetch
MUTANT_FETCH_SIM = tests/cases/port_verify_fetch
MUTANT_FETCH_PRESCALE = prescale <= prescale + 7'd1;
MUTANT_FETCH_CLEAR = end else if (keep\[s\] && last_word\[s\] && response_slot == 1'(i)) begin
MUTANT_FETCH_CLEARED = end else if (keep[s] \&\& last_word[s] \&\& (response_slot == 1'(i) || s == 1)) begin
MUTANT_FETCH_SIM_BUILD = iverilog -g2012 -gsupported-assertions -s fetch_short_frames
MUTANT_FETCH_SIM_RTL = tests/cases/bench/cells.sv rtl/clock_gate.sv rtl/pb_fetch.sv
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

# mm_verify with bit $(2) of the prescaler's output inverted, for every reader
mutant_fetch_prescaler = sed -e 's/^module mm_verify ($$/module mm_verify_mutant (/' \
  -e "s/^  logic \[6:0\]  prescale;$$/  logic [6:0]  prescale;\n  logic [6:0]  prescale_stored;\n\n  assign prescale = prescale_stored ^ 7'd$(2);/" \
  -e "s/^      prescale <= '0;$$/      prescale_stored <= '0;/" \
  -e "s/^      $(MUTANT_FETCH_PRESCALE)$$/      prescale_stored <= prescale + 7'd1;/" rtl/mm_verify.sv > $(1) && \
  [ $$(diff rtl/mm_verify.sv $(1) | grep -c '^>') -eq 7 ] || \
  { echo "FAIL mutant-fetch: the prescaler's edits did not match rtl/mm_verify.sv"; exit 1; }

# both copies of pb_fetch and the miter $(1) as one model
# Each clock gate becomes the enable of the registers behind it, which is what
# the gate does at a core_clk edge when its enable comes from core_clk
# registers and inputs, and the proof then takes one step a cycle. The unit's
# own assertions are removed, as sign-off removes them from its mutants.
mutant_fetch_model = yosys -q -l $(2).log -p 'read_slang --top fetch_miter --single-unit --ignore-timing \
  rtl/pb_fetch.sv $(MUTANT_FETCH_OUT)/mutant/pb_fetch_mutant.sv tests/formal/clock_gate_model.sv $(1); \
  prep -flatten -top fetch_miter; \
  select -assert-count 16 t:$$check a:src=rtl/pb_fetch.sv:* a:src=*/pb_fetch_mutant.sv:* %u %i; \
  chformal -assert -remove a:src=rtl/pb_fetch.sv:* a:src=*/pb_fetch_mutant.sv:* %u; \
  memory_map; opt_clean; write_json $(2).gated.json' > /dev/null && \
  python3 $(MUTANT_FETCH_CASES)/gates_as_enables.py $(2).gated.json $(2).json fetch_miter clk >> $(2).log || \
  { echo "FAIL mutant-fetch: the fetch model was not written (log $(2).log)"; exit 1; }

.PHONY: mutant-fetch-inputs mutant-fetch mutant-fetch-bad

# the two mutants, the slot model and the simulation
mutant-fetch-inputs:
	@mkdir -p $(MUTANT_FETCH_OUT)/mutant $(MUTANT_FETCH_OUT)/fetch $(MUTANT_FETCH_OUT)/sim $(MUTANT_FETCH_OUT)/scripts
	@for script in verify_miter.sby fetch_miter.sby; do \
	  sed 's|^build/mutants_fetch/|$(MUTANT_FETCH_OUT)/|' $(MUTANT_FETCH_CASES)/$$script > $(MUTANT_FETCH_OUT)/scripts/$$script || exit 1; \
	done
	@[ $$(grep -c "^      $(MUTANT_FETCH_PRESCALE)$$" rtl/mm_verify.sv) -eq 1 ] || \
	  { echo "FAIL mutant-fetch: the prescaler's count is not on exactly one line of rtl/mm_verify.sv"; exit 1; }
	@$(call mutant_fetch_prescaler,$(MUTANT_FETCH_OUT)/mutant/mm_verify_mutant.sv,2)
	@[ $$(sed -n "/^          $(MUTANT_FETCH_CLEAR)$$/p" rtl/pb_fetch.sv | wc -l) -eq 1 ] || \
	  { echo "FAIL mutant-fetch: the slot clear is not on exactly one line of rtl/pb_fetch.sv"; exit 1; }
	@sed -e 's/^module pb_fetch ($$/module pb_fetch_mutant (/' \
	  -e "s/^          $(MUTANT_FETCH_CLEAR)$$/          $(MUTANT_FETCH_CLEARED)/" \
	  rtl/pb_fetch.sv > $(MUTANT_FETCH_OUT)/mutant/pb_fetch_mutant.sv
	@[ $$(diff rtl/pb_fetch.sv $(MUTANT_FETCH_OUT)/mutant/pb_fetch_mutant.sv | grep -c '^>') -eq 2 ] || \
	  { echo "FAIL mutant-fetch: the slot clear's edits did not match rtl/pb_fetch.sv"; exit 1; }
	@$(call mutant_fetch_model,$(MUTANT_FETCH_CASES)/fetch_miter.sv,$(MUTANT_FETCH_OUT)/fetch/fetch_miter)
	@$(MUTANT_FETCH_SIM_BUILD) -o $(MUTANT_FETCH_OUT)/sim/case.vvp $(MUTANT_FETCH_SIM_RTL) \
	  $(MUTANT_FETCH_OUT)/mutant/pb_fetch_mutant.sv $(MUTANT_FETCH_SIM)/fetch_short_frames.sv > $(MUTANT_FETCH_OUT)/sim/build.log 2>&1 || \
	  { echo "FAIL mutant-fetch: the simulation did not build (log $(MUTANT_FETCH_OUT)/sim/build.log)"; exit 1; }

# the prescaler miter, the slot miter with its reach cover, and 60-byte frames
# in simulation
mutant-fetch: mutant-fetch-inputs
	@failed=0; start=$$(date +%s%N); \
	sby -f -d $(MUTANT_FETCH_OUT)/verify_miter $(MUTANT_FETCH_OUT)/scripts/verify_miter.sby > $(MUTANT_FETCH_OUT)/verify_miter.log 2>&1 \
	  && grep -q 'DONE (PASS' $(MUTANT_FETCH_OUT)/verify_miter.log \
	  && echo "PASS mutant 15: mm_verify with prescale[1] inverted has the design's outputs in every cycle, so every verify wait has its length ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)" \
	  || { echo "FAIL mutant 15: the prescaler miter did not pass (log $(MUTANT_FETCH_OUT)/verify_miter.log)"; failed=1; }; \
	start=$$(date +%s%N); \
	sby -f -d $(MUTANT_FETCH_OUT)/fetch_prove $(MUTANT_FETCH_OUT)/scripts/fetch_miter.sby prove > $(MUTANT_FETCH_OUT)/fetch_prove.log 2>&1 \
	  && grep -q 'DONE (PASS' $(MUTANT_FETCH_OUT)/fetch_prove.log \
	  && sby -f -d $(MUTANT_FETCH_OUT)/fetch_reach $(MUTANT_FETCH_OUT)/scripts/fetch_miter.sby reach > $(MUTANT_FETCH_OUT)/fetch_reach.log 2>&1 \
	  && grep -q 'DONE (PASS' $(MUTANT_FETCH_OUT)/fetch_reach.log \
	  && timeout 120 vvp -n $(MUTANT_FETCH_OUT)/sim/case.vvp +length=60 > $(MUTANT_FETCH_OUT)/sim/length60.log 2>&1 \
	  && grep -q '^PASS fetch-short-frames' $(MUTANT_FETCH_OUT)/sim/length60.log \
	  && echo "PASS mutant 29: pb_fetch with the express slot clear stuck has the design's outputs for frames of 60 bytes or more, its early clear reached in step $$(grep -o 'reached cover statement.* step [0-9]*' $(MUTANT_FETCH_OUT)/fetch_reach.log | grep -o '[0-9]*$$' | head -1) ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)" \
	  || { echo "FAIL mutant 29: the slot miter, its cover or the 60-byte simulation did not pass (logs $(MUTANT_FETCH_OUT)/fetch_*.log, $(MUTANT_FETCH_OUT)/sim/length60.log)"; failed=1; }; \
	exit $$failed

# a prescaler with bit 0 inverted, whose units last 64 cycles, and frames that
# may be 56 bytes, seven 64-bit words
mutant-fetch-bad: mutant-fetch-inputs
	@mkdir -p $(MUTANT_FETCH_OUT)/bad
	@$(call mutant_fetch_prescaler,$(MUTANT_FETCH_OUT)/bad/mm_verify_mutant.sv,1)
	@sed 's|^$(MUTANT_FETCH_OUT)/mutant/|$(MUTANT_FETCH_OUT)/bad/|' $(MUTANT_FETCH_OUT)/scripts/verify_miter.sby > $(MUTANT_FETCH_OUT)/bad/verify_miter.sby
	@$(EXPECT_FAILURE) $(MUTANT_FETCH_OUT)/bad/verify_miter.log "DONE (FAIL" \
	  sby -f -d $(MUTANT_FETCH_OUT)/bad/verify_miter $(MUTANT_FETCH_OUT)/bad/verify_miter.sby
	@sed -e 's|^mode prove$$|mode bmc\ndepth 170|' -e 's|^smtbmc z3$$|abc bmc3|' -e 's|--ignore-timing|--ignore-timing -D OUTPUTS_ONLY|' \
	  $(MUTANT_FETCH_OUT)/bad/verify_miter.sby > $(MUTANT_FETCH_OUT)/bad/verify_outputs.sby
	@$(EXPECT_FAILURE) $(MUTANT_FETCH_OUT)/bad/verify_outputs.log "failed assertion verify_miter.* at verify_miter.sv:" \
	  sby -f -d $(MUTANT_FETCH_OUT)/bad/verify_outputs $(MUTANT_FETCH_OUT)/bad/verify_outputs.sby
	@sed "s/frame_length >= 11'd60/frame_length >= 11'd56/" $(MUTANT_FETCH_CASES)/fetch_miter.sv > $(MUTANT_FETCH_OUT)/bad/fetch_miter.sv
	@[ $$(diff $(MUTANT_FETCH_CASES)/fetch_miter.sv $(MUTANT_FETCH_OUT)/bad/fetch_miter.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL mutant-fetch-bad: the length assumption was not found in the miter"; exit 1; }
	@$(call mutant_fetch_model,$(MUTANT_FETCH_OUT)/bad/fetch_miter.sv,$(MUTANT_FETCH_OUT)/bad/fetch_miter)
	@sed 's|^$(MUTANT_FETCH_OUT)/fetch/|$(MUTANT_FETCH_OUT)/bad/|' $(MUTANT_FETCH_OUT)/scripts/fetch_miter.sby > $(MUTANT_FETCH_OUT)/bad/fetch_miter.sby
	@$(EXPECT_FAILURE) $(MUTANT_FETCH_OUT)/bad/fetch_prove.log "Assert failed in fetch_miter" \
	  sby -f -d $(MUTANT_FETCH_OUT)/bad/fetch_prove $(MUTANT_FETCH_OUT)/bad/fetch_miter.sby prove
	@$(EXPECT_FAILURE) $(MUTANT_FETCH_OUT)/bad/length56.log "outputs differ at [0-9]* of 24 latencies" \
	  timeout 120 vvp -n $(MUTANT_FETCH_OUT)/sim/case.vvp +length=56
	@echo "PASS mutant-fetch-bad: the four bad cases were rejected"
