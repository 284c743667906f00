# clock gates: enable duty on the bench's workload, and the gates of each
# level's synthesized netlist

GATE_OUT = build/gating
GATE_PORT_NETLIST ?= build/egr_port/synth.v
GATE_TOP_NETLIST ?= build/egr_top/synth.v
GATE_STA = sta -no_init -no_splash -exit scripts/gate_netlist.tcl
EXPECT_FAILURE ?= flow/lib/expect_failure.sh

.PHONY: gate-netlist-check gate-netlist-check-bad

# gate_netlist LEVEL NETLIST LOG
gate_netlist = GATE_LEVEL=$(1) GATE_NETLIST=$(2) $(GATE_STA) > $(3) 2>&1

gate-netlist-check:
	@mkdir -p $(GATE_OUT)
	@failed=0; \
	$(call gate_netlist,egr_port,$(GATE_PORT_NETLIST),$(GATE_OUT)/netlist_egr_port.log) || failed=1; \
	$(call gate_netlist,egr_top,$(GATE_TOP_NETLIST),$(GATE_OUT)/netlist_egr_top.log) || failed=1; \
	for level in egr_port egr_top; do \
	  grep -h '^\(PASS\|FAIL\) gate_netlist' $(GATE_OUT)/netlist_$$level.log || \
	    { echo "FAIL gate_netlist $$level: no verdict (log $(GATE_OUT)/netlist_$$level.log)"; failed=1; }; \
	done; \
	exit $$failed

# a bank of the partition's queues on a bare gate, a tx FIFO gate moved onto
# tx_clk, and at the top port 0's tx clock behind a bare gate
GATE_BAD = $(GATE_OUT)/bad
GATE_BREAK = python3 tests/cases/gate_netlist/break.py

# each case must give only its own findings
define gate_findings
@findings=$$(grep -c '^FAIL gate_netlist' $(GATE_BAD)/$(1).log); [ $$findings -eq $(2) ] || \
  { echo "FAIL gate-netlist-check-bad: $(1) gave $$findings findings, not $(2)"; exit 1; }
endef

gate-netlist-check-bad:
	@mkdir -p $(GATE_BAD)
	@$(GATE_BREAK) bare_gate $(GATE_PORT_NETLIST) $(GATE_BAD)/bare_gate.v
	@$(GATE_BREAK) tx_clk_gate $(GATE_PORT_NETLIST) $(GATE_BAD)/tx_clk_gate.v
	@$(GATE_BREAK) top_tx_gate $(GATE_TOP_NETLIST) $(GATE_BAD)/top_tx_gate.v
	@$(EXPECT_FAILURE) $(GATE_BAD)/bare_gate.log \
	  "^FAIL gate_netlist egr_port: u_queues/bare_gate (sg13g2_slgcp_1) is not the u_cell of a clock_gate instance" \
	  env GATE_LEVEL=egr_port GATE_NETLIST=$(GATE_BAD)/bare_gate.v $(GATE_STA)
	@$(EXPECT_FAILURE) $(GATE_BAD)/tx_clk_gate.log \
	  "^FAIL gate_netlist egr_port: u_tx_fifo/g_entry\[0\].u_gate/u_cell is clocked by tx_clk$$" \
	  env GATE_LEVEL=egr_port GATE_NETLIST=$(GATE_BAD)/tx_clk_gate.v $(GATE_STA)
	@$(EXPECT_FAILURE) $(GATE_BAD)/top_tx_gate.log \
	  "^FAIL gate_netlist egr_top: bare_tx_gate is clocked by tx_clk0$$" \
	  env GATE_LEVEL=egr_top GATE_NETLIST=$(GATE_BAD)/top_tx_gate.v $(GATE_STA)
	@grep -q "^FAIL gate_netlist egr_top: bare_tx_gate (sg13g2_slgcp_1) is not the u_cell" $(GATE_BAD)/top_tx_gate.log || \
	  { echo "FAIL gate-netlist-check-bad: the top's bare gate was not named as outside clock_gate"; exit 1; }
	$(call gate_findings,bare_gate,1)
	$(call gate_findings,tx_clk_gate,1)
	$(call gate_findings,top_tx_gate,2)
