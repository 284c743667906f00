# surviving mutants 13 and 98 of the top's draw, both in the class map switch
# of desc_intake
# Mutant 13 (map_switch stuck low) keeps the reset map in use after every
# CLASS_MAP write, so the readies and the queued classes never follow the
# written map. Mutant 98 (the map gate's reset term inverted) leaves the gate
# closed in reset, where active_map is held by its asynchronous reset anyway,
# and open in every cycle after it. The map in use then follows the register
# from the cycle after a write, and a descriptor granted before the readies
# fell is queued by the new map. Both change the class of a queued descriptor
# and the QUEUE_LEVEL reads, and the map case shows it on each mutant.

MUTANTS_MAP_OUT ?= build/mutants_map
MUTANTS_MAP_CASE = tests/cases/port_map
MUTANTS_MAP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MUTANTS_MAP_RTL = rtl/egr_pkg.sv tests/cases/bench/cells.sv $(MUTANTS_MAP_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(MUTANTS_MAP_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_2p_256x32.sv \
  rtl/tc_queues.sv rtl/port_regs.sv
MUTANTS_MAP_BUILD = iverilog -g2012 -gsupported-assertions -s map_switch_case
MUTANTS_MAP_SWITCH = assign map_switch = hold_count == 3'd1 && !class_map_write;
MUTANTS_MAP_ENABLE = \.enable    (map_switch || !rst_n),
MUTANTS_MAP_SWITCH_FINDING = write among descriptors: priority 0 at the pins in cycle w+10 queued in class 1, expected class 7
MUTANTS_MAP_ENABLE_FINDING = write among descriptors: priority 4 at the pins in cycle w+2 queued in class 3, expected class 4
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

.PHONY: mutant-map-inputs mutant-map mutant-map-bad

# the two mutants and the case built on the design and on each
# Icarus skips the unit's concurrent assertions, so map_switches and map_holds
# are left out of every build, as sign-off leaves them out of its mutants.
mutant-map-inputs:
	@mkdir -p $(MUTANTS_MAP_OUT)/design $(MUTANTS_MAP_OUT)/mutant13 $(MUTANTS_MAP_OUT)/mutant98
	@[ $$(grep -c "^  $(MUTANTS_MAP_SWITCH)$$" rtl/desc_intake.sv) -eq 1 ] && \
	  [ $$(grep -c "^    $(MUTANTS_MAP_ENABLE)$$" rtl/desc_intake.sv) -eq 1 ] || \
	  { echo "FAIL mutant-map: the map switch or the map gate's enable is not on exactly one line of rtl/desc_intake.sv"; exit 1; }
	@sed "s/^  $(MUTANTS_MAP_SWITCH)$$/  assign map_switch = 1'b0 \&\& !class_map_write;/" \
	  rtl/desc_intake.sv > $(MUTANTS_MAP_OUT)/mutant13/desc_intake.sv
	@sed "s/^    $(MUTANTS_MAP_ENABLE)$$/    .enable    (map_switch || rst_n),/" \
	  rtl/desc_intake.sv > $(MUTANTS_MAP_OUT)/mutant98/desc_intake.sv
	@for mutant in 13 98; do \
	  [ $$(diff rtl/desc_intake.sv $(MUTANTS_MAP_OUT)/mutant$$mutant/desc_intake.sv | grep -c '^>') -eq 1 ] || \
	    { echo "FAIL mutant-map: mutant $$mutant's edit did not match rtl/desc_intake.sv"; exit 1; }; \
	done
	@for build in design:rtl mutant13:$(MUTANTS_MAP_OUT)/mutant13 mutant98:$(MUTANTS_MAP_OUT)/mutant98; do \
	  name=$${build%%:*}; \
	  $(MUTANTS_MAP_BUILD) -o $(MUTANTS_MAP_OUT)/$$name/case.vvp $(MUTANTS_MAP_RTL) $${build#*:}/desc_intake.sv \
	    $(MUTANTS_MAP_CASE)/map_switch_case.sv > $(MUTANTS_MAP_OUT)/$$name/build.log 2>&1 || \
	    { echo "FAIL mutant-map: the $$name build failed (log $(MUTANTS_MAP_OUT)/$$name/build.log)"; exit 1; }; \
	done

# the map case on the design
mutant-map: mutant-map-inputs
	@start=$$(date +%s%N); \
	if timeout 60 vvp -n $(MUTANTS_MAP_OUT)/design/case.vvp > $(MUTANTS_MAP_OUT)/design/case.log 2>&1 \
	    && ! grep -q '^FAIL' $(MUTANTS_MAP_OUT)/design/case.log && grep -q '^PASS map-switch-case' $(MUTANTS_MAP_OUT)/design/case.log; then \
	  echo "$$(grep '^PASS map-switch-case' $(MUTANTS_MAP_OUT)/design/case.log) ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)"; \
	else \
	  grep '^FAIL' $(MUTANTS_MAP_OUT)/design/case.log | head -n 20; \
	  echo "FAIL mutant-map (log $(MUTANTS_MAP_OUT)/design/case.log)"; exit 1; \
	fi

# the map case on each mutant, which must fail the three scenarios with a
# CLASS_MAP write in use and pass the five with a core reset in a change
mutant-map-bad: mutant-map-inputs
	@$(EXPECT_FAILURE) $(MUTANTS_MAP_OUT)/mutant13/mutant-map-13.log "$(MUTANTS_MAP_SWITCH_FINDING)" \
	  timeout 60 vvp -n $(MUTANTS_MAP_OUT)/mutant13/case.vvp
	@$(EXPECT_FAILURE) $(MUTANTS_MAP_OUT)/mutant98/mutant-map-98.log "$(MUTANTS_MAP_ENABLE_FINDING)" \
	  timeout 60 vvp -n $(MUTANTS_MAP_OUT)/mutant98/case.vvp
	@for mutant in 13 98; do \
	  grep -q '^FAIL map-switch-case: 3 of 8 scenarios failed$$' $(MUTANTS_MAP_OUT)/mutant$$mutant/mutant-map-$$mutant.log && \
	    [ $$(grep -c '^core reset at w+[0-9]: passed$$' $(MUTANTS_MAP_OUT)/mutant$$mutant/mutant-map-$$mutant.log) -eq 5 ] || \
	    { echo "FAIL mutant-map-bad: mutant $$mutant did not fail exactly the scenarios with a write in use (log $(MUTANTS_MAP_OUT)/mutant$$mutant/mutant-map-$$mutant.log)"; exit 1; }; \
	done
	@echo "PASS mutant-map-bad: the map case rejected mutants 13 and 98"
