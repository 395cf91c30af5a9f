# Layout settings of the top level, by stage of the flow

TOP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ede_top
export DESIGN_NICKNAME = ede_top
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT

# Partition views: the placed partitions' abstracts and Liberty once they
# exist, the planned abstracts of the floorplan generator before that
TOP_PARTITION_LEFS ?= $(TOP_FLOORPLAN_DIR)/ede_group.lef $(TOP_FLOORPLAN_DIR)/ede_compare.lef
TOP_PARTITION_LIBS ?=
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TOP_PARTITION_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_PARTITION_LEFS)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: setup at the slow one, hold at the fast one. The FIFO macros have
# one typical view, which both corners take.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS)

# Synthesis happens before the flow; it takes the netlist and the functional SDC.
export SDC_FILE = $(FLOW_SDC)

# Floorplan: outline, pins and macro sites from flow/top_floorplan.py
include $(TOP_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOORPLAN_DIR)/pins.tcl
export TOP_SITES_TCL = $(TOP_FLOORPLAN_DIR)/sites.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/ede_top/macro_place.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_ROOT)/flow/ede_top/pdn.tcl

# Placement: the top's own logic is sparse in its strips
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# Clock tree: the SDC is read again once the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing: M7 is the top's own, and carries nothing east-west
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/ede_top/post_global_route.tcl
