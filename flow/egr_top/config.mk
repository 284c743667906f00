export DESIGN_NAME = egr_top
export DESIGN_NICKNAME = egr_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR = $(PROJECT_DIR)/flow/egr_top
FLOW_LIB = $(PROJECT_DIR)/flow/lib
export FLOW_BLOCK_DIR = $(BLOCK_DIR)
PORT_VIEWS = $(PROJECT_DIR)/build/egr_port/views
include $(FLOW_LIB)/kit.mk

# sources and constraints
# the partition is a hardened block, so the front end reads only its port
# list, which the flow cuts from its source
export VERILOG_FILES = $(filter-out %/egr_port.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
  $(PROJECT_DIR)/build/egr_top/egr_port_ports.sv
# the flow repairs func and shift together, so it reads both in one file
export SDC_FILE = $(PROJECT_DIR)/constraints/egr_top.flow.sdc
export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/egr_top.func.sdc
export SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist
export PARTITION = egr_port
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAMS).lef $(PORT_VIEWS)/egr_port.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAMS).gds $(PROJECT_DIR)/build/egr_port/final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAMS)_slow_1p08V_125C.lib $(PORT_VIEWS)/egr_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAMS)_fast_1p32V_m55C.lib $(PORT_VIEWS)/egr_port_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAMS)_typ_1p20V_25C.lib $(PORT_VIEWS)/egr_port_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# the front end resolves every module of the sources, the partition's
# fragment buffer wrapper too, so synthesis also reads that macro's view
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# four partition columns between the south and north strips, 29.76 um apart
export DIE_AREA = 0 0 4283.52 1073.52
export CORE_AREA = 10.08 3.78 4273.44 1069.74
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
# ports 2 and 3 mirrored, so that every pin field faces the centre
export MACRO_ORIENTATIONS = u_port2 MY u_port3 MY * R0
# The rows' halo beside a partition is half a channel, so the channels hold
# no rows. The pin fields of ports 1 and 2 meet at the centre channel, and
# with rows there the placer drew the arbiter's response registers 340 um up
# into it (run top-09), where their clock tap could only come from the north
# strip. A placement blockage there cut the grid's channel strap instead.
export MACRO_ROWS_HALO_X = 15
export MACRO_ROWS_HALO_Y = 6
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export SCAN_CHAINS = 8
# the partition's chain lengths, from its own stitching
export SCAN_BLOCK_REPORT = $(PROJECT_DIR)/build/egr_port/orfs/reports/ihp-sg13g2/egr_port/base/scan_chains.rpt
export MAX_ROUTING_LAYER = TopMetal1

# global routing capacity
# every net to a partition runs east or west along the south strip past the
# statistics memories, so the horizontal layers keep most of their tracks
export GRT_ADJUSTMENTS = Metal2 0.50 Metal3 0.20 Metal4 0.15 Metal5 0.10 TopMetal1 0.15

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export SPARE_CLUSTERS = regs u_top_regs/* access u_apb_bridge/* dispatch u_desc_dispatch/* \
  stats0 u_stats_engine0/* stats1 u_stats_engine1/* arbiter u_pb_arbiter/*
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The kit's fanout limit of 8 binds the leaves too. buf_8 drives the upper
# levels and buf_4 the leaf clusters, as in the partition.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 150
# The stock step builds apb_clk alone, and without clock net repair, which
# would buffer core_clk as a plain net. Without that repair the builder left
# a buf_8 leaf net of 1.1 mm, from the APB bridge to apb_prdata near the
# centre, with 192 ps of slew at its far end (run top-16, typical corner), so
# apb_clk's leaves stay buf_16. core_clk gets its trunk in the hook, with tap
# delays from the partition's mean register arrival in its views.
export FLOW_PORT_VIEWS = $(PORT_VIEWS)
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_16 \
  -clk_nets apb_clock
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# global route
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/antennas.tcl

# repair on the routed database
# In the gating trial the top read +0.063 ns of setup on a pb_rd_req_ready
# path and +0.034 ns of shift hold at apb_pwdata after rounds at 0.05 ns,
# against the release's margins of 0.16 and 0.05 ns, so its rounds aim wider.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.10
