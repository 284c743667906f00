# scan chains: stitched netlists of both levels and their shift simulation

SCAN_OUT = build/scan
SCAN_SIM = python3 scripts/scan_shift.py
# the flow stitches both levels at global placement, so the simulation reads
# each level's final netlist and the stitcher's report of its chains
scan_report = build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/scan_chains.rpt

# netlist LEVEL: the final netlist, where the simulation reads it
# A metal-only ECO keeps the chains, so its tree is simulated against the
# flow's chain reports, with the ECO's netlists in place of the flow's.
SCAN_TREE = build
SCAN_PORT_STAGE = egr_port-final
SCAN_TOP_STAGE = egr_top-final
define scan_netlist
@mkdir -p $(SCAN_OUT)/$(1)
cp $(SCAN_TREE)/$(1)/final.v $(SCAN_OUT)/$(1)/stitched.v
endef

.PHONY: scan-sim egr_port-scan-netlist egr_top-scan-netlist egr_port-scan-sim egr_top-scan-sim egr_port-scan-bad
scan-sim: egr_port-scan-sim egr_top-scan-sim egr_port-scan-bad

egr_port-scan-netlist: $(SCAN_PORT_STAGE)
	$(call scan_netlist,egr_port)

egr_top-scan-netlist: $(SCAN_TOP_STAGE) egr_port-scan-netlist
	$(call scan_netlist,egr_top)

egr_port-scan-sim: egr_port-scan-netlist
	$(SCAN_SIM) $(SCAN_OUT)/egr_port/stitched.v --chains $(call scan_report,egr_port) --out $(SCAN_OUT)/egr_port/sim

# the top reads the partition's own netlist for each of its four copies
egr_top-scan-sim: egr_top-scan-netlist
	$(SCAN_SIM) $(SCAN_OUT)/egr_top/stitched.v --block $(SCAN_OUT)/egr_port/stitched.v \
	  --chains $(call scan_report,egr_top) --out $(SCAN_OUT)/egr_top/sim

# a partition with one flop cut out of chain 1 must fail on that chain
egr_port-scan-bad: egr_port-scan-netlist
	@mkdir -p $(SCAN_OUT)/bad
	python3 tests/cases/scan/skip_flop.py $(SCAN_OUT)/egr_port/stitched.v $(SCAN_OUT)/bad/skip_flop.v --chain 1
	@flow/lib/expect_failure.sh $(SCAN_OUT)/bad/skip_flop.log "FAIL egr_port chain 1 (scan_in" \
	  $(SCAN_SIM) $(SCAN_OUT)/bad/skip_flop.v --chains $(call scan_report,egr_port) --out $(SCAN_OUT)/bad/sim
