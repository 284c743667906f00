# enable duty of every register bank on the bench's workload, and the clock
# gates of each level's synthesized netlist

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

# enable duty
# The netlist is Yosys's word-level reading of the RTL, with an alias net for
# each enable, and runs under the locked bench through a counter module of
# its own. Every C++ file is built at -O0, because the bench's main process
# becomes one coroutine of about 287,000 lines. The model took 30 minutes to
# build at -O1 and takes 75 s at -O0, with a run of 6 s.
GATE_DUTY_OUT = $(GATE_OUT)/duty
GATE_DUTY_CASES = tests/cases/gate_duty
GATE_DUTY_TSV ?= $(GATE_OUT)/gate_duty.tsv
GATE_DUTY_RECORD ?= $(GATE_OUT)/gate_duty.inc
# the banks of the power record's gating tables, each of which must be found
# with an enable or behind a gate
GATE_DUTY_BANKS ?= $(GATE_DUTY_CASES)/record_banks.txt
GATE_DUTY_ESTIMATES ?= runs/release-1.3-power.inc
GATE_DUTY_THREADS ?= 3
GATE_DUTY = python3 scripts/gate_duty.py
GATE_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATE_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
GATE_DUTY_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module gate_duty_top -Itb -j $(GATE_DUTY_THREADS) \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
GATE_DUTY_REPORT = $(GATE_DUTY) report --rows $(GATE_DUTY_OUT)/rows.tsv --estimates $(GATE_DUTY_ESTIMATES)

.PHONY: gate-duty gate-duty-run gate-duty-bad
gate-duty-run:
	@rm -rf $(GATE_DUTY_OUT) && mkdir -p $(GATE_DUTY_OUT)
	@$(GATE_DUTY) netlist --design design.json --cell-lib $(GATE_CELL_LIB) \
	  --sram-lib $(GATE_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	  --sram-lib $(GATE_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib --out $(GATE_DUTY_OUT)
	@$(GATE_DUTY_VERILATOR) --Mdir $(GATE_DUTY_OUT)/model -o duty $(BENCH_MODELS) $(GATE_DUTY_OUT)/netlist.v \
	  tb/egr_tb.sv $(GATE_DUTY_OUT)/gate_duty_top.sv > $(GATE_DUTY_OUT)/build.log 2>&1 || \
	  { echo "FAIL gate_duty: the model does not build (log $(GATE_DUTY_OUT)/build.log)"; tail -5 $(GATE_DUTY_OUT)/build.log; exit 1; }
	@cd $(GATE_DUTY_OUT) && timeout 600 ./model/duty +test=workload > run.log 2>&1 || \
	  { echo "FAIL gate_duty: the workload run failed (log $(GATE_DUTY_OUT)/run.log)"; tail -5 run.log; exit 1; }
	@grep -h '^BENCH\|^FIGURE' $(GATE_DUTY_OUT)/run.log

gate-duty: gate-duty-run
	@$(GATE_DUTY_REPORT) --log $(GATE_DUTY_OUT)/run.log $(if $(GATE_DUTY_BANKS),--banks $(GATE_DUTY_BANKS)) \
	  --commit "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with changes to rtl/')" \
	  --tsv $(GATE_DUTY_TSV) --tsv-name "The target's $(GATE_DUTY_TSV)" --record $(GATE_DUTY_RECORD)

# a bank list naming a register that the RTL does not have, one naming a bank
# without an enable, and the run's log with one count cut
GATE_DUTY_BAD = $(GATE_OUT)/duty_bad
gate-duty-bad: gate-duty-run
	@mkdir -p $(GATE_DUTY_BAD)
	@$(EXPECT_FAILURE) $(GATE_DUTY_BAD)/no_register.log \
	  "FAIL gate_duty: .*egr_port u_port0/u_queues/class_total is not a register bank of the netlist" \
	  $(GATE_DUTY_REPORT) --log $(GATE_DUTY_OUT)/run.log --banks $(GATE_DUTY_CASES)/no_register.txt \
	  --tsv $(GATE_DUTY_BAD)/no_register.tsv --record $(GATE_DUTY_BAD)/no_register.inc
	@$(EXPECT_FAILURE) $(GATE_DUTY_BAD)/no_enable.log \
	  "FAIL gate_duty: .*egr_port u_port0/pin_rsp_data has no enable" \
	  $(GATE_DUTY_REPORT) --log $(GATE_DUTY_OUT)/run.log --banks $(GATE_DUTY_CASES)/no_enable.txt \
	  --tsv $(GATE_DUTY_BAD)/no_enable.tsv --record $(GATE_DUTY_BAD)/no_enable.inc
	@grep -v '^GATE_DUTY 7 ' $(GATE_DUTY_OUT)/run.log > $(GATE_DUTY_BAD)/cut_count.run.log
	@$(EXPECT_FAILURE) $(GATE_DUTY_BAD)/cut_count.log "FAIL gate_duty: .*no count for row 7" \
	  $(GATE_DUTY_REPORT) --log $(GATE_DUTY_BAD)/cut_count.run.log \
	  --tsv $(GATE_DUTY_BAD)/cut_count.tsv --record $(GATE_DUTY_BAD)/cut_count.inc
