TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/nsh_classifier
PIPE_VIEW_DIR ?= $(PROJECT_ROOT)/build/nsh_pipe/views
PIPE_GDS ?= $(PROJECT_ROOT)/build/nsh_pipe/final.gds

export DESIGN_NAME = nsh_classifier
export DESIGN_NICKNAME = nsh_classifier
export PLATFORM = asap7
export WORK_HOME = $(TOP_BUILD)/orfs
export NUM_CORES ?= 4

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/nsh_classifier.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners: the aged slow view and the unscaled fast one, each with the pipe's view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(AGED_LIB_FILES) $(PIPE_VIEW_DIR)/nsh_pipe.SS_aged.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PIPE_VIEW_DIR)/nsh_pipe.FF.lib
export ADDITIONAL_LEFS += $(PIPE_VIEW_DIR)/nsh_pipe.lef
export ADDITIONAL_GDS = $(PIPE_GDS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# floorplan: two rows of four pipes around a 124 um spine, with two lane channels and the clock channel
export DIE_AREA = 0 0 1183.68 486.0
export CORE_AREA = 0 1.08 1183.68 484.92
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl

# Scan flops are swapped in after the floorplan. The reset synchronisers stay plain, and so does
# the configuration hold, whose one-cycle path from lane 0's pins to lane 3's ready pin crosses
# the south strip and cannot spare a scan flop's longer clock-to-output and setup.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_KEEP_OUT = *reset_sync*.* config_hold*

# placement
export PLACE_DENSITY ?= 0.55
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN ?= 0
# repair aims 20% under the 100 ps transition limit: the flow's estimate read about 10 ps low
# against extraction at sign-off
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN ?= 20

# clock tree: the stock tree for the top's registers, the trunk up the channel through the island,
# the pipes' own trunk, then repair
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
# at the aged corner a BUFx16f holds a 50 ps clock transition over about 80 um of M6
export CTS_BUF_DISTANCE = 70

# routing: M7 is the only signal layer above the pipes, M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_pre.tcl

# ECO on the routed top: rounds of repair against extracted wires, each rerouting what it
# changed. Setup is repaired to 10 ps, because a rerouted net can lose a few ps against the
# estimate that sized it.
export ECO_ROUNDS = 8
export ECO_SETUP_MARGIN = 10
# the ECO's extraction reads the transitions that sign-off reads, so it needs little margin
export ECO_SLEW_MARGIN = 5
