export PLATFORM = asap7
export DESIGN_NAME = nsh_pipe
export DESIGN_NICKNAME = nsh_pipe

PIPE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(PIPE_FLOW_DIR)/../common)

# libraries
# LVT comes first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MEMORY_MASTERS = fakeram_256x128 fakeram7_128x64
MEMORY_LIBS = $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# The slow corner is the aged view when the flow passes one in AGED_LIB_FILES.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(if $(strip $(AGED_LIB_FILES)),$(AGED_LIB_FILES),$(WC_NLDM_LIB_FILES) $(MEMORY_LIBS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export LAYER_PARASITICS_FILE = $(PIPE_FLOW_DIR)/parasitics.tcl

# floorplan
# Two 84 um SRAM rows set the height (623 rows); the width is a whole number of sites.
export DIE_AREA = 0 0 267.57 168.21
export CORE_AREA = 0 0 267.57 168.21
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(PIPE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PIPE_FLOW_DIR)/floorplan.tcl
export MATCH_CHANNEL_WIDTH = 10
export POST_TAPCELL_TCL = $(PIPE_FLOW_DIR)/channel_registers.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(PIPE_FLOW_DIR)/pdn.tcl
export SCAN_CHAINS = 8
export SCAN_KEEP_OUT =

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(PIPE_FLOW_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(PIPE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PIPE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 60
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_INCREMENTAL_REPAIR = 0
