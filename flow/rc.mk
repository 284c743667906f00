# flow parasitics against sign-off's extraction

RC_THREADS ?= 4
RC_PORT_LIB ?= build/egr_port/views/egr_port_slow.lib
RC_PYTHON ?= $(or $(PYTHON_EXE),python3)

# slack of the flow's estimates at sign-off's worst endpoints, for one level:
#   make rc-correlation RC_LEVEL=egr_top RC_SIGNOFF=build/signoff/egr_top
# RC_DB is sign-off's own database unless given; a stage database before the
# ECO round needs RC_REFERENCE=report, since sign-off extracted another netlist
.PHONY: rc-correlation rc-fit
rc-correlation:
	@test -n "$(RC_LEVEL)" -a -n "$(RC_SIGNOFF)" || { echo "FAIL rc-correlation: RC_LEVEL and RC_SIGNOFF must be set"; exit 1; }
	@mkdir -p build/rc
	RC_LEVEL=$(RC_LEVEL) RC_DB=$(or $(RC_DB),$(RC_SIGNOFF)/layout/final.odb) RC_SIGNOFF=$(RC_SIGNOFF) \
	  RC_PORT_LIB=$(RC_PORT_LIB) RC_REFERENCE=$(or $(RC_REFERENCE),spef) \
	  RC_REPORT=$(or $(RC_REPORT),build/rc/$(RC_LEVEL).correlation.rpt) \
	  openroad -no_init -no_splash -threads $(RC_THREADS) -exit scripts/rc_correlation.tcl \
	  > build/rc/$(RC_LEVEL).correlation.log 2>&1 || { tail -5 build/rc/$(RC_LEVEL).correlation.log; exit 1; }
	@cat $(or $(RC_REPORT),build/rc/$(RC_LEVEL).correlation.rpt)

# flow/lib/rc.tcl again from both levels' sign-off output:
#   make rc-fit RC_PORT_SIGNOFF=build/signoff/egr_port RC_TOP_SIGNOFF=build/signoff/egr_top \
#     RC_SOURCE="sign-off's extraction of runs port-09 and top-09"
rc-fit:
	@test -n "$(RC_PORT_SIGNOFF)" -a -n "$(RC_TOP_SIGNOFF)" -a -n "$(RC_SOURCE)" || \
	  { echo "FAIL rc-fit: RC_PORT_SIGNOFF, RC_TOP_SIGNOFF and RC_SOURCE must be set"; exit 1; }
	$(RC_PYTHON) scripts/rc_fit.py --work build/rc --port-lib $(RC_PORT_LIB) --source "$(RC_SOURCE)" \
	  flow/lib/rc.tcl egr_port=$(RC_PORT_SIGNOFF) egr_top=$(RC_TOP_SIGNOFF)
