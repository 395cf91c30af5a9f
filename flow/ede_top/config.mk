# Layout settings of the top level, by stage of the flow

TOP_ROOT ?= $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = ede_top
export DESIGN_NICKNAME = ede_top
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT

# Partition views from top.mk: the placed partitions' abstracts and timing
# models once they exist, the floorplan generator's planned abstracts before
# that. The FIFO macros have one typical view, which both corners take.
TOP_PARTITION_LEFS ?= $(TOP_FLOORPLAN_DIR)/ede_group.lef $(TOP_FLOORPLAN_DIR)/ede_compare.lef
TOP_PARTITION_LIBS_SS ?=
TOP_PARTITION_LIBS_FF ?=
TOP_FIFO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_PARTITION_LEFS)
export ADDITIONAL_LIBS = $(TOP_FIFO_LIB) $(TOP_PARTITION_LIBS_SS)

# GDS: the partitions' own layouts are merged in. The FIFO macros have no
# layout in the kit and stay empty cells.
TOP_PARTITION_GDS ?=
export ADDITIONAL_GDS = $(TOP_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: setup at the slow one, hold at the fast one
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_FIFO_LIB) $(TOP_PARTITION_LIBS_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FIFO_LIB) $(TOP_PARTITION_LIBS_FF)

# Synthesis happens before the flow; it takes the netlist and the functional SDC.
export SDC_FILE = $(FLOW_SDC)

# Floorplan: outline, pins and macro sites from flow/top_floorplan.py
include $(TOP_FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(TOP_FLOORPLAN_DIR)/pins.tcl
export TOP_SITES_TCL = $(TOP_FLOORPLAN_DIR)/sites.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/ede_top/macro_place.tcl
# Rows stop 0.5 um beside a macro, as the power grid's straps do
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/ede_top/scan_swap.tcl
export PDN_TCL = $(TOP_ROOT)/flow/ede_top/pdn.tcl

# Placement: the top's own logic is sparse in its strips. Its chains are
# stitched by place after the global placement.
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/ede_top/scan_stitch.tcl

# Clock tree: clk_core's spine is laid down before the tree builder runs
# (clock_spine.tcl), which then builds only the register clusters below its
# taps and the clk_cap tree. After the tree the SDC is read again, so that the
# port budgets count from the registers' mean clock arrival, and the taps and
# the partition pins are aligned with the partitions' timing models
# (post_cts.tcl).
export PRE_CTS_TCL = $(TOP_ROOT)/flow/ede_top/clock_spine.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/ede_top/post_cts.tcl
export TOP_GROUP_LIB_SS = $(filter %/ede_group_SS.lib,$(TOP_PARTITION_LIBS_SS))
export TOP_COMPARE_LIB_SS = $(filter %/ede_compare_SS.lib,$(TOP_PARTITION_LIBS_SS))
# Skew bound of the trees that the builder hangs under the register taps, ps
export TOP_CLUSTER_SKEW = 20

# Hold is repaired on the routed database only (the ECO in top.mk). Padding
# added on estimates at the tree stage and at global routing kept over 50 ps
# of hold once routed on 1,466 of the base top's bus-stage and scan buffers
# and 3,717 of the shrunk top's (runs R25, R26). This margin keeps those
# stages' repair off hold; the partitions' inputs are still padded after the
# tree (post_cts.tcl).
export HOLD_SLACK_MARGIN = -1000

# Routing: M7 is the top's own, and carries nothing east-west
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/ede_top/post_global_route.tcl
