# timing with the block's fill taken as grounded metal

# inputs
# Each level's tree holds the final.odb of its release layout, and the
# partition's also its views, which the top reads when it is timed alone.
FILL_TIMING_PORT ?= build/egr_port
FILL_TIMING_TOP ?= build/egr_top
FILL_TIMING_OUT ?= build/fill_timing
FILL_TIMING_SOURCE ?= $(FILL_TIMING_PORT) and $(FILL_TIMING_TOP)
FILL_TIMING_LEVELS ?= egr_port egr_top flat
FILL_TIMING_CORNERS = slow fast
FILL_TIMING_MODES = func shift
FILL_TIMING_THREADS ?= 2
FILL_TIMING_OPENROAD = openroad -no_init -no_splash -threads $(FILL_TIMING_THREADS) -exit
FILL_TIMING_STA = sta -no_init -no_splash -threads $(FILL_TIMING_THREADS) -exit
FILL_TIMING_KIT = FLOW_LIB_DIR=$(CURDIR)/flow/lib TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
FILL_TIMING_TABLE = $(or $(PYTHON_EXE),python3) scripts/fill_timing_table.py

# Each level is extracted twice by the flow's own extraction, once as laid
# out, where the extraction does not see the fill, and once on a copy with
# every fill shape on VSS. The unfilled and grounded sessions of each case
# run side by side, so the check takes twice FILL_TIMING_THREADS.
.PHONY: fill-timing fill-timing-bad
fill-timing:
	@start=$$(date +%s); out=$(FILL_TIMING_OUT); \
	rm -rf $$out/unfilled $$out/grounded && mkdir -p $$out/unfilled $$out/grounded || exit 1; \
	levels=""; \
	case " $(FILL_TIMING_LEVELS) " in *" egr_port "*|*" flat "*) levels="egr_port";; esac; \
	case " $(FILL_TIMING_LEVELS) " in *" egr_top "*|*" flat "*) levels="$$levels egr_top";; esac; \
	for level in $$levels; do \
	  tree=$$( [ $$level = egr_port ] && echo $(FILL_TIMING_PORT) || echo $(FILL_TIMING_TOP) ); \
	  [ -s $$tree/final.odb ] || { echo "FAIL fill_timing $$level: no database $$tree/final.odb"; exit 1; }; \
	  FILL_DB=$$tree/final.odb FILL_GROUNDED=$$out/grounded/$$level.odb \
	    $(FILL_TIMING_OPENROAD) scripts/fill_ground.tcl > $$out/grounded/$$level.ground.log 2>&1 || \
	    { grep '^FAIL' $$out/grounded/$$level.ground.log || tail -5 $$out/grounded/$$level.ground.log; \
	      echo "FAIL fill_timing $$level: fill not grounded (log $$out/grounded/$$level.ground.log)"; exit 1; }; \
	  grep '^fill_ground: [0-9]' $$out/grounded/$$level.ground.log; \
	  for extraction in unfilled grounded; do \
	    db=$$( [ $$extraction = unfilled ] && echo $$tree/final.odb || echo $$out/grounded/$$level.odb ); \
	    $(FILL_TIMING_KIT) DESIGN_NAME=$$level FLOW_DB=$$db FLOW_EXTRACTED=$$out/$$extraction \
	      $(FILL_TIMING_OPENROAD) flow/lib/extract.tcl > $$out/$$extraction/$$level.extract.log 2>&1 & \
	  done; \
	  wait; \
	  for extraction in unfilled grounded; do \
	    [ -s $$out/$$extraction/$$level.slow.spef ] && [ -s $$out/$$extraction/$$level.fast.spef ] || \
	      { tail -5 $$out/$$extraction/$$level.extract.log; \
	        echo "FAIL fill_timing $$level: no $$extraction extraction (log $$out/$$extraction/$$level.extract.log)"; exit 1; }; \
	  done; \
	done; \
	for level in $(FILL_TIMING_LEVELS); do for corner in $(FILL_TIMING_CORNERS); do for mode in $(FILL_TIMING_MODES); do \
	  for extraction in unfilled grounded; do \
	    result=$$out/$$extraction/$$level.$$corner.$$mode; \
	    CHECK_CELL_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib CHECK_PORT_VIEWS=$(FILL_TIMING_PORT)/views \
	      CHECK_LEVEL=$$level CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_FIGURES=$$result.fig \
	      CHECK_TOP_NETLIST=$$out/$$extraction/egr_top.v CHECK_TOP_SPEF=$$out/$$extraction/egr_top.$$corner.spef \
	      CHECK_PORT_NETLIST=$$out/$$extraction/egr_port.v CHECK_PORT_SPEF=$$out/$$extraction/egr_port.$$corner.spef \
	      CHECK_PARASITICS="OpenROAD extraction, $$extraction" \
	      $(FILL_TIMING_STA) scripts/fill_timing.tcl > $$result.log 2>&1 || \
	      { grep '^FAIL' $$result.log || tail -3 $$result.log; rm -f $$result.fig; } & \
	  done; \
	  wait; \
	done; done; done; \
	$(FILL_TIMING_TABLE) --folder $$out --levels $(FILL_TIMING_LEVELS) --corners $(FILL_TIMING_CORNERS) \
	  --modes $(FILL_TIMING_MODES) --source "$(FILL_TIMING_SOURCE)" --table $$out/table.rst; \
	status=$$?; \
	echo "fill-timing: $$(( $$(date +%s) - start )) s, figures in $$out"; \
	exit $$status

# The partition's fill in the region of its worst path drawn again at 0.21 um
# from other shapes, half the kit's fill spacing, and a partition tree without
# its database. The worst path comes from the grounded extraction of the
# unchanged partition. At the kit's own spacing port-17 keeps +0.065 ns, so
# that fill is no longer a failing input.
FILL_TIMING_BAD = $(FILL_TIMING_OUT)/bad
fill-timing-bad:
	@rm -rf $(FILL_TIMING_BAD) && mkdir -p $(FILL_TIMING_BAD)/good $(FILL_TIMING_BAD)/egr_port $(FILL_TIMING_BAD)/empty
	@FILL_DB=$(FILL_TIMING_PORT)/final.odb FILL_GROUNDED=$(FILL_TIMING_BAD)/good/egr_port.odb \
	  $(FILL_TIMING_OPENROAD) scripts/fill_ground.tcl > $(FILL_TIMING_BAD)/good/ground.log 2>&1 && \
	  $(FILL_TIMING_KIT) DESIGN_NAME=egr_port FLOW_DB=$(FILL_TIMING_BAD)/good/egr_port.odb \
	  FLOW_EXTRACTED=$(FILL_TIMING_BAD)/good $(FILL_TIMING_OPENROAD) flow/lib/extract.tcl \
	  > $(FILL_TIMING_BAD)/good/extract.log 2>&1 || { tail -5 $(FILL_TIMING_BAD)/good/*.log; exit 1; }
	@CHECK_CELL_LIBS=$(FLOW_HOME)/platforms/ihp-sg13g2/lib PATH_FILL_DB=$(FILL_TIMING_PORT)/final.odb \
	  PATH_FILL_SPEF=$(FILL_TIMING_BAD)/good/egr_port.slow.spef PATH_FILL_RULES=$(FILL_TIMING_PORT)/fill.json \
	  PATH_FILL_PATHS=1 PATH_FILL_REACH=3 PATH_FILL_SPACE=0.21 PATH_FILL_OUT=$(FILL_TIMING_BAD)/egr_port/final.odb \
	  $(FILL_TIMING_OPENROAD) tests/cases/fill_timing/path_fill.tcl > $(FILL_TIMING_BAD)/path_fill.log 2>&1 || \
	  { tail -5 $(FILL_TIMING_BAD)/path_fill.log; exit 1; }
	@grep '^path_fill' $(FILL_TIMING_BAD)/path_fill.log
	@$(EXPECT_FAILURE) $(FILL_TIMING_BAD)/path_fill_check.log "^FAIL fill_timing egr_port slow func: setup -" \
	  $(MAKE) --no-print-directory fill-timing FILL_TIMING_PORT=$(FILL_TIMING_BAD)/egr_port \
	  FILL_TIMING_LEVELS=egr_port FILL_TIMING_OUT=$(FILL_TIMING_BAD)/path_fill
	@$(EXPECT_FAILURE) $(FILL_TIMING_BAD)/no_database.log "^FAIL fill_timing egr_port: no database" \
	  $(MAKE) --no-print-directory fill-timing FILL_TIMING_PORT=$(FILL_TIMING_BAD)/empty \
	  FILL_TIMING_OUT=$(FILL_TIMING_BAD)/no_database
