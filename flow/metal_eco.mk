# the metal-only stage's trim step on a small block built from the kit's views

METAL_TRIM_OUT = build/metal_trim
METAL_TRIM_CASES = tests/cases/metal_trim
METAL_TRIM_OPENROAD = openroad -no_init -no_splash
METAL_TRIM_LEFS = FLOW_LIB_DIR=$(CURDIR)/flow/lib TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS=
METAL_TRIM_CHECK = $(METAL_TRIM_OPENROAD) -python $(METAL_TRIM_CASES)/check_trim.py --start $(1)/start.odb \
  --trimmed $(1)/edited.odb --net spare_test_nand2_0_a --input spare_test_nand2_0/A --new-net logic_net

# block FOLDER [--shared], then the stage's edit of it
define metal_trim_edit
rm -rf $(1) && mkdir -p $(1)
$(METAL_TRIM_OPENROAD) -python $(METAL_TRIM_CASES)/make_case.py --out $(1) $(2) > $(1)/case.log 2>&1 || \
  { tail -5 $(1)/case.log; exit 1; }
grep '^make_case' $(1)/case.log
$(METAL_TRIM_LEFS) ECO_START_DB=$(1)/start.odb ECO_EDITS=$(METAL_TRIM_CASES)/edits.tcl ECO_OUT=$(1) \
  $(METAL_TRIM_OPENROAD) -exit flow/lib/metal_eco.tcl > $(1)/edit.log 2>&1 || { tail -5 $(1)/edit.log; exit 1; }
endef

.PHONY: metal-trim-test metal-trim-test-bad
metal-trim-test:
	@$(call metal_trim_edit,$(METAL_TRIM_OUT)/good)
	@ECO_OUT=$(METAL_TRIM_OUT)/good $(METAL_TRIM_OPENROAD) -python flow/lib/metal_eco_trim.py \
	  > $(METAL_TRIM_OUT)/good/trim.log 2>&1 || { tail -5 $(METAL_TRIM_OUT)/good/trim.log; exit 1; }
	@grep '^metal ECO' $(METAL_TRIM_OUT)/good/trim.log
	@$(call METAL_TRIM_CHECK,$(METAL_TRIM_OUT)/good)

# a tie net shared by two spare inputs, which the step must refuse, and the
# edited block without the trim step, which the test must fail
metal-trim-test-bad:
	@$(call metal_trim_edit,$(METAL_TRIM_OUT)/shared,--shared)
	@$(EXPECT_FAILURE) $(METAL_TRIM_OUT)/shared/trim.log "still reaches spare_test_nand2_1/A, so it is no tie net of one sink" \
	  env ECO_OUT=$(METAL_TRIM_OUT)/shared $(METAL_TRIM_OPENROAD) -python flow/lib/metal_eco_trim.py
	@$(call metal_trim_edit,$(METAL_TRIM_OUT)/untrimmed)
	@$(EXPECT_FAILURE) $(METAL_TRIM_OUT)/untrimmed/check.log "FAIL metal_trim: tie net spare_test_nand2_0_a is still there" \
	  $(call METAL_TRIM_CHECK,$(METAL_TRIM_OUT)/untrimmed)
