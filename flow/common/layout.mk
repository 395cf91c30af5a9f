# Layout settings shared by the partitions, by stage of the flow

export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT

# Libraries: setup at the slow corner, hold at the fast one. The SRAMs have
# one typical view, which both corners take.
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(foreach macro,$(LEVEL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MACRO_LEFS = $(foreach macro,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS)

# Synthesis runs before the flow, which takes its netlist and the functional SDC.
export SDC_FILE = $(FLOW_SDC)

# Floorplan: outline, macros and pins from the partition plan, scan flops in
# place of the plain ones, taps and the supply grid
include $(PLAN_MK)
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(FLOW_COMMON)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl

# Routing stays on M6 and below; the top owns M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement: chains are stitched by place after the global placement.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export TNS_END_PERCENT = 100

# Clock tree: the SDC is read again once the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
