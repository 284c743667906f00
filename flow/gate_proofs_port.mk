# register-matched equivalence of the partition's gated units against release
# 1.3, each clock gate taken as its enable, and the bad case of one gate whose
# enable has lost its lane_flush term

GATE_PROOFS_OUT = build/gate_proofs_port
GATE_PROOFS_RELEASE = dd9620e
GATE_PROOFS_UNITS = desc_intake tc_queues pb_fetch frag_buffer mm_transmit mm_verify tx_gearbox port_regs stat_events
GATE_PROOFS_SCRIPT = tests/formal/gate_equivalence.ys
GATE_PROOFS_FLUSH = assign request_load = lane_flush || miss

.PHONY: gate-proofs-port gate-proofs-port-bad release-sources

# release 1.3's sources of every gated unit of both levels, committed so that
# the proofs run in a checkout without history
GATE_RELEASE_SOURCES = tests/formal/release-1.3
release-sources:
	@mkdir -p $(GATE_RELEASE_SOURCES)
	@for unit in $(GATE_PROOFS_UNITS) $(GATE_TOP_UNITS); do \
	  { echo "// release 1.3's rtl/$$unit.sv (commit $(GATE_PROOFS_RELEASE)), written by make release-sources"; \
	    git show $(GATE_PROOFS_RELEASE):rtl/$$unit.sv; } > $(GATE_RELEASE_SOURCES)/$$unit.sv || exit 1; \
	done

# each unit as release 1.3 wrote it, renamed, and its proof script
$(GATE_PROOFS_OUT)/%/proof.ys: $(GATE_PROOFS_SCRIPT) rtl/%.sv $(GATE_RELEASE_SOURCES)/%.sv
	@mkdir -p $(@D)
	@sed 's/^module $*\b/module $*_release/' $(GATE_RELEASE_SOURCES)/$*.sv > $(@D)/$*_release.sv
	@grep -q '^module $*_release\b' $(@D)/$*_release.sv || { echo "FAIL gate_proof $*: no module $* in release 1.3"; exit 1; }
	@modules="$*"; grep -q 'scan_en' $(@D)/$*_release.sv && modules="$$modules $*_release"; \
	for module in $$modules; do printf 'delete -port %s/scan_en\ncd %s\nconnect -set scan_en 0\ncd\n' $$module $$module; done > $(@D)/tie.ys
	@sed -e 's|RELEASE_FILE|$(@D)/$*_release.sv|' -e 's|GATED_FILE|rtl/$*.sv|' -e "/^TIE_SCAN$$/{r $(@D)/tie.ys" -e 'd}' -e 's/UNIT/$*/g' $< > $@

gate-proofs-port: $(foreach unit,$(GATE_PROOFS_UNITS),$(GATE_PROOFS_OUT)/$(unit)/proof.ys)
	@failed=0; \
	for unit in $(GATE_PROOFS_UNITS); do \
	  folder=$(GATE_PROOFS_OUT)/$$unit; \
	  if timeout 120 yosys -q -l $$folder/proof.log $$folder/proof.ys > /dev/null 2>&1 \
	      && grep -q 'Equivalence successfully proven' $$folder/proof.log; then \
	    echo "PASS gate_proof $$unit: $$(grep -m1 -o '[0-9]* are proven' $$folder/proof.log) \$$equiv cells"; \
	  else \
	    echo "FAIL gate_proof $$unit (log $$folder/proof.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

gate-proofs-port-bad: $(GATE_PROOFS_OUT)/pb_fetch/proof.ys
	@mkdir -p $(GATE_PROOFS_OUT)/bad
	@sed 's/^    $(GATE_PROOFS_FLUSH)/    assign request_load = miss/' rtl/pb_fetch.sv > $(GATE_PROOFS_OUT)/bad/pb_fetch.sv
	@[ $$(diff rtl/pb_fetch.sv $(GATE_PROOFS_OUT)/bad/pb_fetch.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL gate-proofs-port-bad: the request gate's enable did not match rtl/pb_fetch.sv"; exit 1; }
	@sed 's|rtl/pb_fetch.sv|$(GATE_PROOFS_OUT)/bad/pb_fetch.sv|' $(GATE_PROOFS_OUT)/pb_fetch/proof.ys > $(GATE_PROOFS_OUT)/bad/proof.ys
	@$(EXPECT_FAILURE) $(GATE_PROOFS_OUT)/bad/gate_proof_flush.log "unproven \$$equiv cells" \
	  timeout 120 yosys -q $(GATE_PROOFS_OUT)/bad/proof.ys
