# where each level's power goes, from its sign-off run: sign-off's breakdown,
# each unit's share, the flip-flops by clock, every clock tree's cells with
# their load and wire, the register banks that a clock gate could stop, the
# memories and the read-data bus, as an .rst fragment for the run records

POWER_PORT_SIGNOFF ?= build/signoff/egr_port
POWER_TOP_SIGNOFF ?= build/signoff/egr_top
POWER_PORT_RUN ?=
POWER_TOP_RUN ?=
POWER_OUT = build/records/power
POWER_RECORD ?= $(POWER_OUT)/power.inc
POWER_THREADS ?= 2
POWER_INVENTORY = openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/clock_inventory.tcl
POWER_GENERATOR = python3 scripts/power_record.py

.PHONY: power-inventory power-record power-record-bad
power-inventory:
	@mkdir -p $(POWER_OUT)
	@for level in egr_port egr_top; do \
	  folder=$$([ $$level = egr_port ] && echo $(POWER_PORT_SIGNOFF) || echo $(POWER_TOP_SIGNOFF)); \
	  INVENTORY_LEVEL=$$level INVENTORY_SIGNOFF=$$folder INVENTORY_OUT=$(POWER_OUT)/clock_inventory_$$level.tsv \
	    $(POWER_INVENTORY) > $(POWER_OUT)/clock_inventory_$$level.log 2>&1; \
	  grep -h '^\(PASS\|FAIL\) clock_inventory' $(POWER_OUT)/clock_inventory_$$level.log || \
	    { echo "FAIL clock_inventory $$level: no verdict (log $(POWER_OUT)/clock_inventory_$$level.log)"; exit 1; }; \
	  grep -q '^PASS clock_inventory' $(POWER_OUT)/clock_inventory_$$level.log || exit 1; \
	done

power-record: power-inventory
	$(POWER_GENERATOR) --port-signoff $(POWER_PORT_SIGNOFF) --top-signoff $(POWER_TOP_SIGNOFF) \
	  --port-inventory $(POWER_OUT)/clock_inventory_egr_port.tsv \
	  --top-inventory $(POWER_OUT)/clock_inventory_egr_top.tsv \
	  --port-run "$(POWER_PORT_RUN)" --top-run "$(POWER_TOP_RUN)" --out $(POWER_RECORD)

# damaged copies of the partition's sign-off folder, the rest of it linked:
# instances.tsv without its leakage column, report.json without power_mw,
# and a folder without its typical extraction for the inventory
POWER_BAD = $(POWER_OUT)/bad
POWER_BAD_ARGUMENTS = --top-signoff $(POWER_TOP_SIGNOFF) \
  --port-inventory $(POWER_OUT)/clock_inventory_egr_port.tsv --top-inventory $(POWER_OUT)/clock_inventory_egr_top.tsv
power-record-bad: power-inventory
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@for case in cut_column no_power no_extraction; do \
	  mkdir -p $(POWER_BAD)/$$case/power $(POWER_BAD)/$$case/activity $(POWER_BAD)/$$case/layout; \
	  ln -s $(abspath $(POWER_PORT_SIGNOFF))/report.json $(POWER_BAD)/$$case/report.json; \
	  for file in power/instances.tsv power/clocks.log activity/activity.tcl layout/final.odb; do \
	    ln -s $(abspath $(POWER_PORT_SIGNOFF))/$$file $(POWER_BAD)/$$case/$$file; \
	  done; \
	  for file in $(abspath $(POWER_PORT_SIGNOFF))/power/macro*.lib; do ln -s $$file $(POWER_BAD)/$$case/power/; done; \
	done
	@rm $(POWER_BAD)/cut_column/power/instances.tsv
	@cut -f1-4,6 $(POWER_PORT_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/cut_column/power/instances.tsv
	@rm $(POWER_BAD)/no_power/report.json
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_PORT_SIGNOFF)/report.json $(POWER_BAD)/no_power/report.json
	@$(EXPECT_FAILURE) $(POWER_BAD)/cut_column.log "FAIL power_record: .*instances.tsv lacks column leakage_w" \
	  $(POWER_GENERATOR) --port-signoff $(POWER_BAD)/cut_column $(POWER_BAD_ARGUMENTS) --out $(POWER_BAD)/cut_column.inc
	@$(EXPECT_FAILURE) $(POWER_BAD)/no_power.log "FAIL power_record: .*report.json lacks power_mw" \
	  $(POWER_GENERATOR) --port-signoff $(POWER_BAD)/no_power $(POWER_BAD_ARGUMENTS) --out $(POWER_BAD)/no_power.inc
	@$(EXPECT_FAILURE) $(POWER_BAD)/no_extraction.log "FAIL clock_inventory: extraction typ is missing" \
	  env INVENTORY_LEVEL=egr_port INVENTORY_SIGNOFF=$(POWER_BAD)/no_extraction \
	  INVENTORY_OUT=$(POWER_BAD)/no_extraction.tsv $(POWER_INVENTORY)
