# release 1.2, the metal-only ECO of release 1.1

ECO_OUT = $(ECO_TREE)
ECO_SRC = $(ECO_OUT)/src
ECO_BAD = $(ECO_OUT)/bad
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/model.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/scan/*.sv model/*.py tests/model/*.py)) \
  tests/cases/packet_vectors.txt design.json designs/egr_port.json

.PHONY: eco-src eco-src-copy eco-model eco-model-bad eco-bench-bad eco-gatesim eco-gatesim-bad

# patched sources
# Release 1.1's sources stay as they are. The ECO's changes to the RTL, the
# testbench and the reference model are patches, applied to a copy that the
# ECO's sign-off configurations read. The copy is redone whenever a patch or
# a copied file changes in content.
eco-src:
	@$(FLOW_STAMP) $(ECO_OUT)/stamps/src $(ECO_PATCHES) $(ECO_SOURCES) eco/src.mk -- \
	  $(MAKE) --no-print-directory eco-src-copy

# The copy is made beside the last one and replaces it only once every patch
# has applied without fuzz.
eco-src-copy:
	@rm -rf $(ECO_SRC).new $(ECO_OUT)/patch.log
	@mkdir -p $(ECO_SRC).new
	@cp --parents $(ECO_SOURCES) $(ECO_SRC).new
	@for patch in $(ECO_PATCHES); do \
	  echo "$$patch" >> $(ECO_OUT)/patch.log; \
	  patch -p1 -d $(ECO_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch >> $(ECO_OUT)/patch.log 2>&1 || \
	    { cat $(ECO_OUT)/patch.log; echo "FAIL eco-src: $$patch does not apply to the sources"; exit 1; }; \
	done
	@sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#g' -e 's#"tb"#"$(ECO_SRC)/tb"#g' \
	  $(ECO_SRC).new/design.json $(ECO_SRC).new/designs/egr_port.json
	@! grep -n '"\(rtl\|tb\|model\)/\|"tb"' $(ECO_SRC).new/design.json $(ECO_SRC).new/designs/egr_port.json || \
	  { echo "FAIL eco-src: a path above was not moved to $(ECO_SRC)"; exit 1; }
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) holds $(words $(ECO_SOURCES)) files with $(ECO_PATCHES) applied"

# reference model
eco-model: eco-src
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/tests/model

# the patched model tests on release 1.1's model
eco-model-bad: eco-src
	@rm -rf $(ECO_BAD)/model && mkdir -p $(ECO_BAD)/model/tests
	@cp --parents model/*.py tests/cases/packet_vectors.txt $(ECO_BAD)/model
	@cp -r $(ECO_SRC)/tests/model $(ECO_BAD)/model/tests
	@$(EXPECT_FAILURE) $(ECO_BAD)/model.log "FAILED .*::test_reset_class_map_sends_best_effort_first" \
	  python3 -m pytest -q -p no:cacheprovider $(ECO_BAD)/model/tests/model

# the patched testbench on release 1.1's RTL
# Each check that the ECO adds or changes must fail there: ID, CLASS_MAP
# after reset, and the order of two frames under the reset class map after
# the first reset and after a core reset in mid-traffic.
# The bench's longest functions took 35 minutes to compile at -O1. At -O0
# the build takes about a minute and the two runs under half a minute.
ECO_BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module egr_tb -I$(ECO_SRC)/tb -Irtl -j $(BENCH_THREADS) \
  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
# a stored run passes as sign-off's bench judges it, its last line BENCH PASS
eco_bench_verdict = bash -c 'cat $(1); tail -n 1 $(1) | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(1)'

eco-bench-bad: eco-src
	@mkdir -p $(ECO_BAD)/bench
	@$(ECO_BENCH_VERILATOR) --Mdir $(ECO_BAD)/bench -o bench $(BENCH_MODELS) $(BENCH_RTL) $(ECO_SRC)/tb/egr_tb.sv \
	  > $(ECO_BAD)/bench/build.log 2>&1 || { tail -5 $(ECO_BAD)/bench/build.log; exit 1; }
	@$(ECO_BAD)/bench/bench +test=normal +period_ns=8 > $(ECO_BAD)/bench/normal.log 2>&1; \
	$(ECO_BAD)/bench/bench +test=resets +period_ns=8 > $(ECO_BAD)/bench/resets.log 2>&1; \
	failed=0; \
	$(EXPECT_FAILURE) $(ECO_BAD)/bench/id.log "after reset: ID reads 45470108, expected 4547011N" \
	  $(call eco_bench_verdict,$(ECO_BAD)/bench/normal.log) || failed=1; \
	$(EXPECT_FAILURE) $(ECO_BAD)/bench/class_map.log "CLASS_MAP (104) reads 00fac688, expected 00fac681" \
	  $(call eco_bench_verdict,$(ECO_BAD)/bench/normal.log) || failed=1; \
	$(EXPECT_FAILURE) $(ECO_BAD)/bench/order.log "after reset: port 0 sent priority 1 frame [0-9]* ahead of priority 0 frame" \
	  $(call eco_bench_verdict,$(ECO_BAD)/bench/normal.log) || failed=1; \
	$(EXPECT_FAILURE) $(ECO_BAD)/bench/order_reset.log \
	  "after the core reset in mid-traffic: port 0 sent priority 1 frame [0-9]* ahead of priority 0 frame" \
	  $(call eco_bench_verdict,$(ECO_BAD)/bench/resets.log) || failed=1; \
	exit $$failed

# gate simulation of the whole block: the top's netlist with the partition's
# netlist in all four places, read over APB after reset
ECO_GATESIM_TOP ?= $(ECO_OUT)/egr_top/final.v
ECO_GATESIM_PORT ?= $(ECO_OUT)/egr_port/final.v
ECO_GATESIM_BAD_TOP ?= build/egr_top/final.v
ECO_GATESIM_BAD_PORT ?= build/egr_port/final.v

eco-gatesim:
	@start=$$(date +%s); \
	GATESIM_TOP_NETLIST=$(ECO_GATESIM_TOP) GATESIM_PORT_NETLIST=$(ECO_GATESIM_PORT) GATESIM_WORK=$(ECO_OUT)/gatesim \
	  eco/gatesim.sh; status=$$?; \
	echo "eco-gatesim: $$(( $$(date +%s) - start )) s on $(ECO_GATESIM_TOP) and $(ECO_GATESIM_PORT)"; \
	exit $$status

# release 1.1's netlists, in which ID and every port's CLASS_MAP read the old values
eco-gatesim-bad:
	@failed=0; \
	$(EXPECT_FAILURE) $(ECO_BAD)/gatesim_id.log "FAIL eco-gatesim: ID (000) reads 45470108" \
	  env GATESIM_TOP_NETLIST=$(ECO_GATESIM_BAD_TOP) GATESIM_PORT_NETLIST=$(ECO_GATESIM_BAD_PORT) \
	  GATESIM_WORK=$(ECO_BAD)/gatesim eco/gatesim.sh || failed=1; \
	for port in 0 1 2 3; do \
	  grep -q "FAIL eco-gatesim: port $$port CLASS_MAP (...) reads 00fac688" $(ECO_BAD)/gatesim_id.log || \
	    { echo "FAIL eco-gatesim-bad: port $$port CLASS_MAP not seen wrong in $(ECO_BAD)/gatesim_id.log"; failed=1; }; \
	done; \
	exit $$failed
