# proofs of the top's clock gates against release 1.3: a register-matched
# equivalence for each gated unit, every gate taken as its formal model, and
# the register file's outputs on a miter, since its rdata_q gained an enable

GATE_TOP_UNITS = pb_arbiter desc_dispatch stats_engine top_regs
GATE_TOP_OUT = build/gate_proofs_top
GATE_TOP_CASES = tests/formal
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

.PHONY: gate-proofs-top-inputs gate-proofs-top gate-proofs-top-bad

# release 1.3's units, each module renamed, and the proof scripts with their
# paths moved to GATE_TOP_OUT
gate-proofs-top-inputs:
	@mkdir -p $(GATE_TOP_OUT)/release $(GATE_TOP_OUT)/scripts $(GATE_TOP_OUT)/bad/early
	@for script in $(foreach unit,$(GATE_TOP_UNITS),top_gate_$(unit).ys) top_regs_miter.sby; do \
	  sed 's|build/gate_proofs_top/|$(GATE_TOP_OUT)/|g' $(GATE_TOP_CASES)/$$script > $(GATE_TOP_OUT)/scripts/$$script || exit 1; \
	done
	@for unit in $(GATE_TOP_UNITS); do \
	  cp tests/formal/release-1.3/$$unit.sv $(GATE_TOP_OUT)/release/$$unit.sv || \
	    { echo "FAIL gate-proofs-top: no release 1.3 copy of rtl/$$unit.sv"; exit 1; }; \
	  sed -e "s/^module $$unit\$$/module $${unit}_1p3/" -e "s/^module $$unit (/module $${unit}_1p3 (/" \
	    $(GATE_TOP_OUT)/release/$$unit.sv > $(GATE_TOP_OUT)/release/$${unit}_1p3.sv; \
	  [ $$(grep -c "^module $${unit}_1p3\b" $(GATE_TOP_OUT)/release/$${unit}_1p3.sv) -eq 1 ] || \
	    { echo "FAIL gate-proofs-top: module $$unit not renamed in release 1.3's copy"; exit 1; }; \
	done

gate-proofs-top: gate-proofs-top-inputs
	@failed=0; \
	for unit in $(GATE_TOP_UNITS); do \
	  start=$$(date +%s%N); \
	  yosys -q -l $(GATE_TOP_OUT)/$$unit.log $(GATE_TOP_OUT)/scripts/top_gate_$$unit.ys > /dev/null 2>&1 \
	    && grep -q 'Equivalence successfully proven' $(GATE_TOP_OUT)/$$unit.log \
	    && echo "PASS top_gate_$$unit: matched registers and outputs equal to release 1.3's ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)" \
	    || { echo "FAIL top_gate_$$unit (log $(GATE_TOP_OUT)/$$unit.log)"; failed=1; }; \
	done; \
	start=$$(date +%s%N); \
	sby -f -d $(GATE_TOP_OUT)/top_regs_miter $(GATE_TOP_OUT)/scripts/top_regs_miter.sby > $(GATE_TOP_OUT)/top_regs_miter.log 2>&1 \
	  && grep -q 'DONE (PASS' $(GATE_TOP_OUT)/top_regs_miter.log \
	  && echo "PASS top_regs_miter: top_regs outputs equal to release 1.3's with rdata_q unmatched ($$(( ($$(date +%s%N) - start) / 1000000 )) ms)" \
	  || { echo "FAIL top_regs_miter (log $(GATE_TOP_OUT)/top_regs_miter.log)"; failed=1; }; \
	exit $$failed

# Each bad case damages one gate's enable in a copy of the unit: a port's
# response gate opened by any response, a port's descriptor gate by any valid
# descriptor, a counter marked on a read, a command taken outside IDLE, and
# rdata_q loaded with the request, a cycle ahead of the port's reply.
gate-proofs-top-bad: gate-proofs-top-inputs
	@set -e; \
	damage() { \
	  sed "$$2" rtl/$$1.sv > $(GATE_TOP_OUT)/bad/$$1.sv; \
	  [ $$(diff rtl/$$1.sv $(GATE_TOP_OUT)/bad/$$1.sv | grep -c '^>') -eq 1 ] || \
	    { echo "FAIL gate-proofs-top-bad: the damage did not match rtl/$$1.sv"; exit 1; }; \
	  sed "s|rtl/$$1.sv|$(GATE_TOP_OUT)/bad/$$1.sv|" $(GATE_TOP_OUT)/scripts/$$3 > $(GATE_TOP_OUT)/bad/$$3; \
	}; \
	damage pb_arbiter 's/^      .enable    (rsp_match\[p\]),$$/      .enable    (pb_rd_rsp_valid),/' top_gate_pb_arbiter.ys; \
	$(EXPECT_FAILURE) $(GATE_TOP_OUT)/bad/pb_arbiter.log "unproven .equiv cells" \
	  yosys -q $(GATE_TOP_OUT)/bad/top_gate_pb_arbiter.ys; \
	damage desc_dispatch 's/^      .enable    (transfer\[p\]),$$/      .enable    (fe_desc_valid),/' top_gate_desc_dispatch.ys; \
	$(EXPECT_FAILURE) $(GATE_TOP_OUT)/bad/desc_dispatch.log "unproven .equiv cells" \
	  yosys -q $(GATE_TOP_OUT)/bad/top_gate_desc_dispatch.ys; \
	damage stats_engine 's/^  assign first_touch = s3_writes && !touched\[s3_addr\];$$/  assign first_touch = s3_valid \&\& !touched[s3_addr];/' top_gate_stats_engine.ys; \
	$(EXPECT_FAILURE) $(GATE_TOP_OUT)/bad/stats_engine.log "unproven .equiv cells" \
	  yosys -q $(GATE_TOP_OUT)/bad/top_gate_stats_engine.ys; \
	damage top_regs 's/^    .enable    (state == IDLE && req_seen),$$/    .enable    (req_seen),/' top_gate_top_regs.ys; \
	$(EXPECT_FAILURE) $(GATE_TOP_OUT)/bad/top_regs.log "unproven .equiv cells" \
	  yosys -q $(GATE_TOP_OUT)/bad/top_gate_top_regs.ys; \
	sed 's/^    .enable    (|reg_rvalid),$$/    .enable    (|reg_valid),/' rtl/top_regs.sv > $(GATE_TOP_OUT)/bad/early/top_regs.sv; \
	[ $$(diff rtl/top_regs.sv $(GATE_TOP_OUT)/bad/early/top_regs.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL gate-proofs-top-bad: the early load did not match rtl/top_regs.sv"; exit 1; }; \
	sed 's|^rtl/top_regs.sv$$|$(GATE_TOP_OUT)/bad/early/top_regs.sv|' $(GATE_TOP_OUT)/scripts/top_regs_miter.sby > $(GATE_TOP_OUT)/bad/top_regs_miter.sby; \
	$(EXPECT_FAILURE) $(GATE_TOP_OUT)/bad/top_regs_miter.log "DONE (FAIL" \
	  sby -f -d $(GATE_TOP_OUT)/bad/top_regs_miter $(GATE_TOP_OUT)/bad/top_regs_miter.sby
