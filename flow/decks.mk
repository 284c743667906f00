# the whole block's flat drc, density and the kit's extra rules, outside ci
# and the sign-off target

# TREE is the folder that holds both levels' final databases
TREE ?= build
DECKS_OUT ?= $(TREE)/decks
DRC_FLAT_CORES ?= 8
DECKS_CORES ?= 4

# The runs stand on a line of their own, so that make -n prints them and does
# not start them (a run empties its folder).
.PHONY: drc-flat
drc-flat:
	signoff run signoff/egr_top_flat.toml -D tree=$(TREE) --only drc -j $(DRC_FLAT_CORES) --out $(DECKS_OUT)/egr_top_flat

# on the signed-off layouts of build/
.PHONY: density density-egr_port density-egr_top
density: density-egr_port density-egr_top

density-egr_port density-egr_top: density-%:
	signoff run signoff/$*_density.toml --only drc -j $(DECKS_CORES) --out build/decks/$*_density

.PHONY: extra-rules
extra-rules:
	signoff run signoff/egr_port_extra.toml --only drc -j $(DECKS_CORES) --out build/decks/egr_port_extra

# The kit's extra rules on the whole block, in windows of the top's stream,
# where the flat run does not end (run record drc-extra). Outside ci and the
# sign-off target.
EXTRA_WINDOWS = nice $(or $(PYTHON_EXE),python3) scripts/extra_rules_windows.py
EXTRA_WINDOWS_OUT ?= $(DECKS_OUT)/extra_windows
EXTRA_WINDOWS_GRID ?= --columns 13 --rows 2 --halo 160 --memory-band 5
EXTRA_WINDOWS_JOBS ?= 3
EXTRA_WINDOWS_LIMIT ?= 1800
EXTRA_WINDOWS_MEMORY ?= 3.5

.PHONY: extra-rules-windows extra-rules-windows-bad
extra-rules-windows:
	$(EXTRA_WINDOWS) --gds $(TREE)/egr_top/final.gds --out $(EXTRA_WINDOWS_OUT) $(EXTRA_WINDOWS_GRID) --jobs $(EXTRA_WINDOWS_JOBS) \
	  --limit $(EXTRA_WINDOWS_LIMIT) --memory-limit $(EXTRA_WINDOWS_MEMORY)

# Two small windows of the real stream side by side, with a Metal2 island
# just inside the second one's core, which the first one sees in its halo.
# The island must count once. Each window reads 0.18 mm2 and takes about
# five minutes.
EXTRA_WINDOWS_BAD = $(DECKS_OUT)/extra_windows_bad
EXTRA_WINDOWS_SMALL = --columns 40 --rows 10 --windows r1c19 r1c20 --jobs 2
extra-rules-windows-bad:
	@rm -rf $(EXTRA_WINDOWS_BAD) && mkdir -p $(EXTRA_WINDOWS_BAD)
	@$(EXTRA_WINDOWS) --gds $(TREE)/egr_top/final.gds --out $(EXTRA_WINDOWS_BAD)/clean $(EXTRA_WINDOWS_SMALL) \
	  > $(EXTRA_WINDOWS_BAD)/clean.log 2>&1; status=$$?; tail -n 1 $(EXTRA_WINDOWS_BAD)/clean.log; \
	  [ $$status -eq 3 ] || { echo "FAIL extra-rules-windows-bad: the two windows of the real stream are not clean"; exit 1; }
	@$(or $(PYTHON_EXE),python3) tests/cases/extra_windows/island.py $(TREE)/egr_top/final.gds \
	  $(EXTRA_WINDOWS_BAD)/island.gds 2143.0 160.0
	@flow/lib/expect_failure.sh $(EXTRA_WINDOWS_BAD)/island.log "^extra_windows: FAIL, 1 marker (M2.d 1)" \
	  $(EXTRA_WINDOWS) --gds $(EXTRA_WINDOWS_BAD)/island.gds --out $(EXTRA_WINDOWS_BAD)/island $(EXTRA_WINDOWS_SMALL)
	@cp -r $(EXTRA_WINDOWS_BAD)/clean $(EXTRA_WINDOWS_BAD)/truncated && \
	  truncate -s 2000 $(EXTRA_WINDOWS_BAD)/truncated/r1c20/extra.lyrdb
	@flow/lib/expect_failure.sh $(EXTRA_WINDOWS_BAD)/truncated.log "^FAIL extra_windows r1c20: report can't be read" \
	  $(EXTRA_WINDOWS) --out $(EXTRA_WINDOWS_BAD)/truncated --collect
	@cp -r $(EXTRA_WINDOWS_BAD)/clean $(EXTRA_WINDOWS_BAD)/missing && rm $(EXTRA_WINDOWS_BAD)/missing/r1c19/extra.lyrdb
	@flow/lib/expect_failure.sh $(EXTRA_WINDOWS_BAD)/missing.log "^FAIL extra_windows r1c19: no report" \
	  $(EXTRA_WINDOWS) --out $(EXTRA_WINDOWS_BAD)/missing --collect
	@flow/lib/expect_failure.sh $(EXTRA_WINDOWS_BAD)/time_out.log "^FAIL extra_windows r1c20: timed out after 10 s" \
	  $(EXTRA_WINDOWS) --gds $(TREE)/egr_top/final.gds --out $(EXTRA_WINDOWS_BAD)/time_out --columns 40 --rows 10 \
	  --windows r1c20 --limit 10
