# kit views and settings shared by both levels

export FLOW_LIB_DIR ?= $(FLOW_LIB)
export TMPDIR = /tmp
export SKIP_REPORT_METRICS = 1
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR = $(PLATFORM_DIR)/lib

# corners
# the flow repairs slow and fast, and synthesis maps at slow
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# the area script maps for delay on this kit, and the buffers that it leaves
# are removed at the floorplan
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# the platform reads the first period in the SDC, which in the flow's own
# constraints may be scan_clk's
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1

# wire parasitics of the estimates, fitted to sign-off's extraction at each
# corner, in place of the platform's (load_design sources this file)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/rc.tcl

# floorplan
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_LIB)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_LIB)/rows.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/connect.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/place_repair.tcl
# routed parasitics read up to 0.3 ns worse than the estimates at global
# route, and a memory's output net came out over its load limit, so each
# repair aims beyond the limits
export SETUP_SLACK_MARGIN = 0.20
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# fill
# decap cells break M1.b, so fill cells alone
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# global route
# setup and hold are repaired again on the routed estimates
export SKIP_INCREMENTAL_REPAIR = 0

# metal fill to the kit's density rules
export USE_FILL = 1
