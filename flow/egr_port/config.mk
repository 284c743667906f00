export DESIGN_NAME = egr_port
export DESIGN_NICKNAME = egr_port
export PLATFORM = ihp-sg13g2

PROJECT_DIR = $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR = $(PROJECT_DIR)/flow/egr_port
FLOW_LIB = $(PROJECT_DIR)/flow/lib
export FLOW_BLOCK_DIR = $(BLOCK_DIR)
include $(FLOW_LIB)/kit.mk

# sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/egr_port.json))
# the flow repairs func and shift together, so it reads both in one file
export SDC_FILE = $(PROJECT_DIR)/constraints/egr_port.flow.sdc
export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/egr_port.func.sdc
export SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# 2154 sites by 215 rows, with ten sites and one row of margin
export DIE_AREA = 0 0 1043.52 820.26
export CORE_AREA = 4.80 3.78 1038.72 816.48
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
# the fragment buffer faces up into the logic band
export MACRO_ORIENTATIONS = u_frag_buffer/* MX * R0
export MACRO_ROWS_HALO_X = 10
export MACRO_ROWS_HALO_Y = 10
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export SCAN_CHAINS = 2

# global routing capacity
# metal2 carries most pin access inside the partition, so it is kept the
# least crowded
export GRT_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

# placement
# the chains are stitched by location once the cells have their places, and
# the spare clusters then go to the units where a change is likeliest
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export SPARE_CLUSTERS = regs u_regs/* intake u_intake/* scheduler u_scheduler/* queues u_queues/* \
  fetch u_fetch/* transmit u_transmit/* verify u_verify/* tx u_tx_fifo/*
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The kit's fanout limit of 8 binds the leaves too. Left to itself the
# builder makes every tree cell a buf_16, which took half of the partition's
# power in release 1.2, so buf_8 drives the upper levels and buf_4 the leaf
# clusters.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 150
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
