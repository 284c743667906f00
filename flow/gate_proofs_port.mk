# register-matched equivalence of the partition's gated units against release
# 1.3 with the later function mends applied, each clock gate taken as its
# enable, and the bad cases of one gate whose enable has lost its lane_flush
# term and of mends that no longer apply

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

# Release 1.4's function has since been mended, so each proof compares the
# unit with release 1.3's source carrying the same mends and sees the gates
# alone. The patch must apply without offset or fuzz, or no proof runs, so a
# reference never falls back to release 1.3's function.
GATE_PROOFS_MENDS = tests/formal/release-1.5-mends.patch
GATE_PROOFS_MENDS_COMMIT = 16f5f11
GATE_PROOFS_MENDED_UNITS = mm_transmit mm_verify
GATE_PROOFS_REFERENCE = $(GATE_PROOFS_OUT)/reference

.PHONY: release-mends
release-mends:
	@rm -rf $(GATE_PROOFS_OUT)/mends && mkdir -p $(GATE_PROOFS_OUT)/mends/release $(GATE_PROOFS_OUT)/mends/mended
	@for unit in $(GATE_PROOFS_MENDED_UNITS); do \
	  cp $(GATE_RELEASE_SOURCES)/$$unit.sv $(GATE_PROOFS_OUT)/mends/release/ && \
	  cp $(GATE_RELEASE_SOURCES)/$$unit.sv $(GATE_PROOFS_OUT)/mends/mended/ || exit 1; \
	done
	@git show $(GATE_PROOFS_MENDS_COMMIT) -- $(foreach unit,$(GATE_PROOFS_MENDED_UNITS),rtl/$(unit).sv) | \
	  patch -d $(GATE_PROOFS_OUT)/mends/mended -p2 -F0 --batch --no-backup-if-mismatch -r - || \
	  { echo "FAIL release-mends: the mends of $(GATE_PROOFS_MENDS_COMMIT) do not apply to release 1.3"; exit 1; }
	@echo "release 1.3's sources with the mends of commit $(GATE_PROOFS_MENDS_COMMIT), written by make release-mends" > $(GATE_PROOFS_MENDS); \
	for unit in $(GATE_PROOFS_MENDED_UNITS); do \
	  diff -u --label a/$(GATE_RELEASE_SOURCES)/$$unit.sv --label b/$(GATE_RELEASE_SOURCES)/$$unit.sv \
	    $(GATE_PROOFS_OUT)/mends/release/$$unit.sv $(GATE_PROOFS_OUT)/mends/mended/$$unit.sv >> $(GATE_PROOFS_MENDS); \
	  [ $$? -eq 1 ] || { echo "FAIL release-mends: no mend in $$unit"; exit 1; }; \
	done

$(GATE_PROOFS_REFERENCE)/applied: $(GATE_PROOFS_MENDS) $(wildcard $(GATE_RELEASE_SOURCES)/*.sv)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(GATE_RELEASE_SOURCES)/*.sv $(@D)/
	@patch -d $(@D) -p4 -F0 -N --batch --no-backup-if-mismatch -r - -i $(abspath $(GATE_PROOFS_MENDS)) > $(@D)/patch.log 2>&1 \
	  && ! grep -q '^Hunk' $(@D)/patch.log \
	  && [ $$(grep -c '^patching file' $(@D)/patch.log) -eq $(words $(GATE_PROOFS_MENDED_UNITS)) ] \
	  || { echo "FAIL gate_proof: $(GATE_PROOFS_MENDS) does not apply exactly to release 1.3's sources"; \
	       cat $(@D)/patch.log; rm -rf $(@D); exit 1; }
	@touch $@

# each unit as release 1.3 wrote it with the mends, renamed, and its proof script
$(GATE_PROOFS_OUT)/%/proof.ys: $(GATE_PROOFS_SCRIPT) rtl/%.sv $(GATE_RELEASE_SOURCES)/%.sv $(GATE_PROOFS_REFERENCE)/applied
	@mkdir -p $(@D)
	@sed 's/^module $*\b/module $*_release/' $(GATE_PROOFS_REFERENCE)/$*.sv > $(@D)/$*_release.sv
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

# a fetch unit whose request gate has lost its lane_flush term, and release
# 1.3's mm_verify without the context line before the mend, on which patch
# would apply the mend with fuzz
gate-proofs-port-bad: $(GATE_PROOFS_OUT)/pb_fetch/proof.ys
	@mkdir -p $(GATE_PROOFS_OUT)/bad
	@sed 's/^    $(GATE_PROOFS_FLUSH)/    assign request_load = miss/' rtl/pb_fetch.sv > $(GATE_PROOFS_OUT)/bad/pb_fetch.sv
	@[ $$(diff rtl/pb_fetch.sv $(GATE_PROOFS_OUT)/bad/pb_fetch.sv | grep -c '^>') -eq 1 ] || \
	  { echo "FAIL gate-proofs-port-bad: the request gate's enable did not match rtl/pb_fetch.sv"; exit 1; }
	@sed 's|rtl/pb_fetch.sv|$(GATE_PROOFS_OUT)/bad/pb_fetch.sv|' $(GATE_PROOFS_OUT)/pb_fetch/proof.ys > $(GATE_PROOFS_OUT)/bad/proof.ys
	@$(EXPECT_FAILURE) $(GATE_PROOFS_OUT)/bad/gate_proof_flush.log "unproven \$$equiv cells" \
	  timeout 120 yosys -q $(GATE_PROOFS_OUT)/bad/proof.ys
	@rm -rf $(GATE_PROOFS_OUT)/bad/release $(GATE_PROOFS_OUT)/bad/mends && mkdir -p $(GATE_PROOFS_OUT)/bad/release
	@cp $(GATE_RELEASE_SOURCES)/*.sv $(GATE_PROOFS_OUT)/bad/release/
	@sed -i '/^  \/\/ a verify still on the wire when the respond arrives/d' $(GATE_PROOFS_OUT)/bad/release/mm_verify.sv
	@[ $$(diff $(GATE_RELEASE_SOURCES)/mm_verify.sv $(GATE_PROOFS_OUT)/bad/release/mm_verify.sv | grep -c '^<') -eq 1 ] || \
	  { echo "FAIL gate-proofs-port-bad: the context line did not match release 1.3's mm_verify.sv"; exit 1; }
	@$(EXPECT_FAILURE) $(GATE_PROOFS_OUT)/bad/gate_proof_mends.log "does not apply exactly" \
	  $(MAKE) --no-print-directory gate-proofs-port GATE_PROOFS_OUT=$(GATE_PROOFS_OUT)/bad/mends \
	    GATE_RELEASE_SOURCES=$(GATE_PROOFS_OUT)/bad/release
	@[ -z "$$(find $(GATE_PROOFS_OUT)/bad/mends -name 'proof.*')" ] || \
	  { echo "FAIL gate-proofs-port-bad: a proof ran on sources that the mends did not patch"; exit 1; }
