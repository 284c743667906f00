# proofs that answer the partition's surviving mutants 18 and 105

MUTANTS_STATS_OUT = build/mutants_stats
MUTANTS_STATS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MUTANTS_STATS_MEMORIES = tests/formal/port_memories
MUTANTS_STATS_EVENTS = tests/formal/port_stats
MUTANTS_STATS_READ = assign read_start = (write_pointer != read_pointer)
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

.PHONY: mutant-stats mutant-stats-bad mutant-stats-inputs

# the two mutants from the frozen RTL, the SBY scripts with their paths
# moved, and run-time copies of the kit's memory model that Yosys can read
mutant-stats-inputs:
	@mkdir -p $(MUTANTS_STATS_OUT)/mutant $(MUTANTS_STATS_OUT)/kit $(MUTANTS_STATS_OUT)/scripts
	@[ $$(grep -cx '    .A_CLK       (clk),' rtl/sram_2p_512x32.sv) -eq 1 ] || \
	  { echo "FAIL mutant-stats-inputs: the write clock pin is not on exactly one line of rtl/sram_2p_512x32.sv"; exit 1; }
	@sed -e 's/^module sram_2p_512x32 (/module sram_2p_512x32_mutant (/' \
	  -e 's/^    \.A_CLK       (clk),$$/    .A_CLK       (!clk),/' \
	  rtl/sram_2p_512x32.sv > $(MUTANTS_STATS_OUT)/mutant/sram_2p_512x32_mutant.sv
	@[ $$(diff rtl/sram_2p_512x32.sv $(MUTANTS_STATS_OUT)/mutant/sram_2p_512x32_mutant.sv | grep -c '^>') -eq 2 ] || \
	  { echo "FAIL mutant-stats-inputs: mutant 18's edits did not match rtl/sram_2p_512x32.sv"; exit 1; }
	@[ $$(grep -cxF '        end else if (kind_take[k] && !event_pulse[k]) begin' rtl/stat_events.sv) -eq 1 ] || \
	  { echo "FAIL mutant-stats-inputs: the pending decrement is not on exactly one line of rtl/stat_events.sv"; exit 1; }
	@sed -e 's/^module stat_events$$/module stat_events_mutant/' \
	  -e 's/^        end else if (kind_take\[k\] && !event_pulse\[k\]) begin$$/        end else if (kind_take[k] \&\& !(event_pulse[k] \&\& k != 2)) begin/' \
	  rtl/stat_events.sv > $(MUTANTS_STATS_OUT)/mutant/stat_events_mutant.sv
	@[ $$(diff rtl/stat_events.sv $(MUTANTS_STATS_OUT)/mutant/stat_events_mutant.sv | grep -c '^>') -eq 2 ] || \
	  { echo "FAIL mutant-stats-inputs: mutant 105's edits did not match rtl/stat_events.sv"; exit 1; }
	@[ $$(grep -c 'macro_read_data' rtl/frag_buffer.sv) -eq 3 ] && grep -q '^      data <= macro_read_data;$$' rtl/frag_buffer.sv || \
	  { echo "FAIL mutant-stats-inputs: rtl/frag_buffer.sv uses the memory's read data beyond its queue registers"; exit 1; }
	@for script in $(MUTANTS_STATS_MEMORIES)/frag_fill.sby $(MUTANTS_STATS_MEMORIES)/frag_write_clock.sby \
	    $(MUTANTS_STATS_EVENTS)/stat_turns.sby $(MUTANTS_STATS_EVENTS)/preempt_count.sby; do \
	  sed 's|^build/mutants_stats/|$(MUTANTS_STATS_OUT)/|' $$script > $(MUTANTS_STATS_OUT)/scripts/$$(basename $$script) || exit 1; \
	done
	@for model in RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_512x32_c2_bm_bist.v; do \
	  [ -s $(MUTANTS_STATS_KIT)/$$model ] || { echo "FAIL mutant-stats-inputs: $(MUTANTS_STATS_KIT)/$$model is missing"; exit 1; }; \
	  sed -e '/celldefine/d' -e '/^real time_[ab];/d' -e '/time_[ab]=\$$realtime;/d' \
	    $(MUTANTS_STATS_KIT)/$$model > $(MUTANTS_STATS_OUT)/kit/$$model; \
	done

# Mutant 18 clocks the write port of the fragment memory on the falling edge.
# Under the packet buffer's rules the fetch credit keeps at most 512 words
# unread and no word is read at the edge that writes it (frag_fill), and with
# that window the mutant's memory returns the same word as the real one at
# every capture (frag_write_clock). Mutant 105 loses a count when a
# preemptable-frame event meets the take of the pending one. Each port gets a
# turn of the statistics engine at least every fourth cycle (stat_turns), and
# with frame events a frame apart no such event meets a pending one, so the
# mutant's records equal the real ones (preempt_count).
mutant-stats: mutant-stats-inputs
	@failed=0; scripts=$(MUTANTS_STATS_OUT)/scripts; \
	run() { name=$$1; shift; begun=$$(date +%s%N); \
	  sby -f -d $(MUTANTS_STATS_OUT)/$$name "$$@" > $(MUTANTS_STATS_OUT)/$$name.log 2>&1 \
	    && grep -q 'DONE (PASS' $(MUTANTS_STATS_OUT)/$$name.log \
	    && echo "  $$name passed ($$(( ($$(date +%s%N) - begun) / 1000000 )) ms)" \
	    || { echo "  $$name failed (log $(MUTANTS_STATS_OUT)/$$name.log)"; return 1; }; }; \
	start=$$(date +%s%N); \
	run frag_fill $$scripts/frag_fill.sby proof \
	  && run frag_reach $$scripts/frag_fill.sby reach \
	  && grep -q 'reached cover statement frag_fill.read_after_write' $(MUTANTS_STATS_OUT)/frag_reach.log \
	  && run frag_write_clock $$scripts/frag_write_clock.sby \
	  && echo "PASS mutant 18: the falling-edge write returns the same word at every capture ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)" \
	  || { echo "FAIL mutant 18"; failed=1; }; \
	start=$$(date +%s%N); \
	run stat_turns $$scripts/stat_turns.sby \
	  && run preempt_count $$scripts/preempt_count.sby \
	  && echo "PASS mutant 105: no preemptable-frame event meets a pending one, and the records agree ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)" \
	  || { echo "FAIL mutant 105"; failed=1; }; \
	exit $$failed

# A fragment buffer that starts a read at the edge that writes the word, a
# statistics engine whose clear withholds every turn of its second port, and
# frame events four cycles apart. The last is a search of 40 steps without
# the bound that the proof adds, and Yices finds its trace in under a minute
# where z3 takes many.
mutant-stats-bad: mutant-stats-inputs
	@mkdir -p $(MUTANTS_STATS_OUT)/bad
	@[ $$(grep -cx '  $(MUTANTS_STATS_READ)' rtl/frag_buffer.sv) -eq 1 ] || \
	  { echo "FAIL mutant-stats-bad: the read start is not on exactly one line of rtl/frag_buffer.sv"; exit 1; }
	@sed "s/^  $(MUTANTS_STATS_READ)$$/  assign read_start = (write_pointer + 10'(macro_write) != read_pointer)/" \
	  rtl/frag_buffer.sv > $(MUTANTS_STATS_OUT)/bad/frag_buffer.sv
	@[ $$(diff rtl/frag_buffer.sv $(MUTANTS_STATS_OUT)/bad/frag_buffer.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL mutant-stats-bad: the read start's edit did not match rtl/frag_buffer.sv"; exit 1; }
	@sed -e 's|^rtl/frag_buffer.sv$$|$(MUTANTS_STATS_OUT)/bad/frag_buffer.sv|' -e 's/^proof: depth 6$$/proof: depth 12/' \
	  $(MUTANTS_STATS_OUT)/scripts/frag_fill.sby > $(MUTANTS_STATS_OUT)/bad/frag_fill.sby
	@$(EXPECT_FAILURE) $(MUTANTS_STATS_OUT)/bad/frag_fill.log "failed assertion frag_fill.*no_collision" \
	  sby -f -d $(MUTANTS_STATS_OUT)/bad/frag_fill $(MUTANTS_STATS_OUT)/bad/frag_fill.sby proof
	@sed -e 's|^rtl/frag_buffer.sv$$|$(MUTANTS_STATS_OUT)/bad/frag_buffer.sv|' -e 's/^depth 2$$/depth 12/' \
	  $(MUTANTS_STATS_OUT)/scripts/frag_write_clock.sby > $(MUTANTS_STATS_OUT)/bad/frag_write_clock.sby
	@$(EXPECT_FAILURE) $(MUTANTS_STATS_OUT)/bad/frag_write_clock.log "failed assertion frag_write_clock.read_data_agrees" \
	  sby -f -d $(MUTANTS_STATS_OUT)/bad/frag_write_clock $(MUTANTS_STATS_OUT)/bad/frag_write_clock.sby
	@[ $$(grep -cF "|| (!active && (phase == 3'd7));" rtl/stats_engine.sv) -eq 1 ] || \
	  { echo "FAIL mutant-stats-bad: the clear's withheld turn is not on exactly one line of rtl/stats_engine.sv"; exit 1; }
	@sed "s/|| (!active && (phase == 3'd7));$$/|| (!active \&\& phase[0]);/" rtl/stats_engine.sv > $(MUTANTS_STATS_OUT)/bad/stats_engine.sv
	@[ $$(diff rtl/stats_engine.sv $(MUTANTS_STATS_OUT)/bad/stats_engine.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL mutant-stats-bad: the clear's edit did not match rtl/stats_engine.sv"; exit 1; }
	@sed 's|^rtl/stats_engine.sv$$|$(MUTANTS_STATS_OUT)/bad/stats_engine.sv|' \
	  $(MUTANTS_STATS_OUT)/scripts/stat_turns.sby > $(MUTANTS_STATS_OUT)/bad/stat_turns.sby
	@$(EXPECT_FAILURE) $(MUTANTS_STATS_OUT)/bad/stat_turns.log "failed assertion stat_turns.*ready_turns" \
	  sby -f -d $(MUTANTS_STATS_OUT)/bad/stat_turns $(MUTANTS_STATS_OUT)/bad/stat_turns.sby
	@sed 's/^  parameter int FRAME_CYCLES = 64$$/  parameter int FRAME_CYCLES = 4/' \
	  $(MUTANTS_STATS_EVENTS)/preempt_count.sv > $(MUTANTS_STATS_OUT)/bad/preempt_count.sv
	@[ $$(diff $(MUTANTS_STATS_EVENTS)/preempt_count.sv $(MUTANTS_STATS_OUT)/bad/preempt_count.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL mutant-stats-bad: the frame spacing is not set in $(MUTANTS_STATS_EVENTS)/preempt_count.sv"; exit 1; }
	@sed -e 's|^$(MUTANTS_STATS_EVENTS)/preempt_count.sv$$|$(MUTANTS_STATS_OUT)/bad/preempt_count.sv|' \
	  -e 's/^mode prove$$/mode bmc/' -e 's/^depth 6$$/depth 40/' -e 's/^smtbmc z3$$/smtbmc yices/' \
	  -e 's|^prep -top preempt_count$$|&\nchformal -assert -remove preempt_count/c:take_in_time|' \
	  $(MUTANTS_STATS_OUT)/scripts/preempt_count.sby > $(MUTANTS_STATS_OUT)/bad/preempt_count.sby
	@$(EXPECT_FAILURE) $(MUTANTS_STATS_OUT)/bad/preempt_count.log "failed assertion preempt_count.single_pending" \
	  sby -f -d $(MUTANTS_STATS_OUT)/bad/preempt_count $(MUTANTS_STATS_OUT)/bad/preempt_count.sby
	@echo "PASS mutant-stats-bad: the four bad cases were rejected"
