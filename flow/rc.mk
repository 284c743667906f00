# flow parasitics against sign-off's extraction

RC_THREADS ?= 4
RC_PORT_LIB ?= build/egr_port/views/egr_port_slow.lib
RC_PYTHON ?= $(or $(PYTHON_EXE),python3)
RC_OUT = build/rc

# slack of the flow's estimates at the worst endpoints of sign-off's
# extraction, for one level:
#   make rc-correlation RC_LEVEL=egr_top RC_SIGNOFF=build/signoff/egr_top
# RC_DB is sign-off's own database unless given. A stage database before the
# ECO round holds another netlist, so it is compared against an extraction of
# the flow's routed database (RC_ROUTED=build/egr_top/route.odb), or against
# sign-off's endpoint slacks with RC_REFERENCE=report.
.PHONY: rc-correlation rc-fit
rc-correlation:
	@test -n "$(RC_LEVEL)" -a -n "$(RC_SIGNOFF)$(RC_ROUTED)" || \
	  { echo "FAIL rc-correlation: RC_LEVEL and RC_SIGNOFF or RC_ROUTED must be set"; exit 1; }
	@mkdir -p $(RC_OUT)
	$(if $(RC_ROUTED),RC_DB=$(RC_ROUTED) RC_SPEF=$(RC_OUT)/$(RC_LEVEL).routed.spef \
	  openroad -no_init -no_splash -threads $(RC_THREADS) -exit scripts/rc_extract.tcl \
	  > $(RC_OUT)/$(RC_LEVEL).extract.log 2>&1 || { tail -5 $(RC_OUT)/$(RC_LEVEL).extract.log; exit 1; })
	RC_LEVEL=$(RC_LEVEL) RC_DB=$(or $(RC_DB),$(RC_SIGNOFF)/layout/final.odb) RC_SIGNOFF=$(RC_SIGNOFF) \
	  $(if $(RC_ROUTED),RC_SPEF=$(RC_OUT)/$(RC_LEVEL).routed.spef) \
	  RC_PORT_LIB=$(RC_PORT_LIB) RC_REFERENCE=$(or $(RC_REFERENCE),spef) \
	  RC_REPORT=$(or $(RC_REPORT),$(RC_OUT)/$(RC_LEVEL).correlation.rpt) \
	  openroad -no_init -no_splash -threads $(RC_THREADS) -exit scripts/rc_correlation.tcl \
	  > $(RC_OUT)/$(RC_LEVEL).correlation.log 2>&1 || { tail -5 $(RC_OUT)/$(RC_LEVEL).correlation.log; exit 1; }
	@cat $(or $(RC_REPORT),$(RC_OUT)/$(RC_LEVEL).correlation.rpt)

# flow/lib/rc.tcl again from both levels' sign-off output:
#   make rc-fit RC_PORT_SIGNOFF=build/signoff/egr_port RC_TOP_SIGNOFF=build/signoff/egr_top \
#     RC_SOURCE="sign-off's extraction of runs port-09 and top-09"
rc-fit:
	@test -n "$(RC_PORT_SIGNOFF)" -a -n "$(RC_TOP_SIGNOFF)" -a -n "$(RC_SOURCE)" || \
	  { echo "FAIL rc-fit: RC_PORT_SIGNOFF, RC_TOP_SIGNOFF and RC_SOURCE must be set"; exit 1; }
	$(RC_PYTHON) scripts/rc_fit.py --work $(RC_OUT) --port-lib $(RC_PORT_LIB) --source "$(RC_SOURCE)" \
	  flow/lib/rc.tcl egr_port=$(RC_PORT_SIGNOFF) egr_top=$(RC_TOP_SIGNOFF)
