# Expected-data engine: synthesis and layout of each level
#
#   make synth LEVEL=ede_group       netlist in build/ede_group/synth/
#   make floorplan LEVEL=ede_group   outline, macros, pins, scan flops and grid
#   make place LEVEL=ede_group       global and detailed placement, scan chains
#   make cts, make global_route      clock tree; global routing
#   make route                       global and detailed routing
#   make finish                      final DEF and GDS for sign-off
#   make check_floorplan LEVEL=...   placed design against the floorplan targets
#   make image LEVEL=...             picture of the placed design
#   make views LEVEL=...             abstract LEF and timing views for the top
#   make signoff                     every level to GDS, then sign-off and the own checks

LEVEL ?= ede_group
LEVELS := ede_group ede_compare
BUILD_DIR ?= build
RTL_DIR ?= rtl
TOOLS_DIR := tools
FLOW_DIR := $(CURDIR)/flow
PYTHON ?= python3

# Revisions: the base outline, and the shrunk one of the late change, in
# which the compare partition gives a strip of its east side away. Both lay
# out the same netlists, and the channel group keeps its base database.
REVISION ?= base
SHRUNK := $(filter shrunk,$(REVISION))
PARTITIONS ?= $(if $(SHRUNK),flow/partitions_shrunk.json,flow/partitions.json)
BASE_LEVEL_DIR := $(abspath $(BUILD_DIR))/$(LEVEL)
LEVEL_DIR := $(BASE_LEVEL_DIR)$(if $(SHRUNK),_shrunk)
BASE_SCAN_ORDER := $(BASE_LEVEL_DIR)/scan/base_order.txt
RESULTS := $(LEVEL_DIR)/results
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Cells without a scan twin are barred in synthesis and layout alike: DFFHQx4,
# the falling-edge and asynchronous flops and plain latches.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Libraries of a corner (SS, FF or TT), LVT and RVT; SLVT is left to a later
# repair if it needs it
VTS := L R
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(VTS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACROS_ede_group := fakeram_256x128 fakeram7_128x64 fakeram7_64x256
MACROS_ede_compare := fakeram7_256x32 fakeram_256x64
MACROS := $(MACROS_$(LEVEL))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Finished layouts that the own checks and the hand-off read: every level
# with its spare cells. Each folder holds results/, views/ and final/.
LAYOUT_SET ?= spares
FINAL_BUILD = $(abspath $(BUILD_DIR))
FINAL_GROUP = $(FINAL_BUILD)/ede_group/spares
FINAL_COMPARE_base = $(FINAL_BUILD)/ede_compare/$(LAYOUT_SET)
FINAL_COMPARE_shrunk = $(FINAL_BUILD)/ede_compare_shrunk/$(LAYOUT_SET)
FINAL_TOP_base = $(FINAL_BUILD)/ede_top/base/$(LAYOUT_SET)
FINAL_TOP_shrunk = $(FINAL_BUILD)/ede_top/shrunk/$(LAYOUT_SET)

include $(TOOLS_DIR)/tools.mk
include flow/ede_top/top.mk
include flow/ci.mk
include flow/scan.mk
include flow/targets.mk
include flow/sta.mk
include flow/clock.mk
include flow/correlation.mk
include flow/images.mk
include flow/handoff.mk
include flow/equiv.mk
include flow/signoff.mk
include flow/faults.mk
include flow/spares.mk

RTL := $(RTL_DIR)/ede_pkg.sv $(filter-out %/ede_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
CONSTRAINTS := constraints/$(LEVEL)

.PHONY: all synth plan floorplan place cts global_route route check_floorplan image final_image views finish spares partitions partitions_shrunk clean
all: place

# Constraints of a mode, read where they stand: the flow keeps a copy of the
# SDC it is given, and the mode's file reads the shared one beside it.
$(LEVEL_DIR)/%.sdc: $(CONSTRAINTS)/common.sdc $(CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	echo "source $(CURDIR)/$(CONSTRAINTS)/$*.sdc" > $@

ifneq ($(BASE_LEVEL_DIR),$(LEVEL_DIR))
$(BASE_LEVEL_DIR)/%.sdc: $(CONSTRAINTS)/common.sdc $(CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	echo "source $(CURDIR)/$(CONSTRAINTS)/$*.sdc" > $@
endif

# Synthesis
NETLIST := $(BASE_LEVEL_DIR)/synth/$(LEVEL).v
synth: $(NETLIST)
$(NETLIST): $(RTL) $(BASE_LEVEL_DIR)/func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	$(call synth_command,$(LEVEL),$(@D),$(RTL),$(BASE_LEVEL_DIR)/func.sdc,$(CURDIR)/$(CONSTRAINTS)) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/results.txt

# Floorplan data for the layout hooks, from the partition plan
plan: $(LEVEL_DIR)/plan.tcl
$(LEVEL_DIR)/plan.tcl $(LEVEL_DIR)/plan.mk: $(PARTITIONS) flow/floorplan.py
	mkdir -p $(@D)
	$(PYTHON) flow/floorplan.py --from-json --json $(PARTITIONS) --level $(LEVEL) \
		--tcl $(LEVEL_DIR)/plan.tcl --make $(LEVEL_DIR)/plan.mk

# The shrunk revision's plan: the same sizes, the compare partition's east
# edge moved in until it is at 56% instead of 47%
partitions_shrunk:
	$(PYTHON) flow/floorplan.py --sizes-from flow/partitions.json --compare-share 47/56 \
		--json flow/partitions_shrunk.json

# Sizes the partitions again from their latest synthesis
partitions:
	$(PYTHON) flow/floorplan.py $(foreach level,$(LEVELS),$(if $(wildcard $(BUILD_DIR)/$(level)/synth/cells.txt), \
		--synthesis $(level)=$(BUILD_DIR)/$(level)/synth/cells.txt))

# Layout in the stock flow, one stage a call; the netlist stays as synthesized
# once the flow has taken it in.
LAYOUT = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	WORK_HOME=$(LEVEL_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LEVEL_DIR)/logs \
	REPORTS_DIR=$(LEVEL_DIR)/reports OBJECTS_DIR=$(LEVEL_DIR)/objects \
	SYNTH_NETLIST_FILES=$(NETLIST) FLOW_SDC=$(LEVEL_DIR)/func.sdc \
	PLAN_TCL=$(LEVEL_DIR)/plan.tcl PLAN_MK=$(LEVEL_DIR)/plan.mk FLOW_COMMON=$(FLOW_DIR)/common \
	DONT_USE_CELLS="$(DONT_USE)" FLOW_FREE_TEST_PINS=1 $(LAYOUT_VARS)
KEEP_NETLIST = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_synth.odb: $(NETLIST) $(LEVEL_DIR)/func.sdc $(LEVEL_DIR)/plan.tcl $(if $(SHRUNK),$(BASE_SCAN_ORDER))
	$(LAYOUT) clean_synth synth

# The shrunk revision keeps the base layout's logic: its chains in the base
# order, and no cones of logic built anew by the repair steps.
ifneq ($(SHRUNK),)
LAYOUT_VARS += SCAN_ORDER=$(BASE_SCAN_ORDER) SKIP_PIN_SWAP=1
endif

$(BASE_SCAN_ORDER): $(BASE_LEVEL_DIR)/results/3_place.odb scripts/scan_chains.tcl
	mkdir -p $(@D)
	SCAN_DESIGN=$< SCAN_LEFS= SCAN_NETLIST=$(@D)/base_order.v SCAN_CHAINS=$@ \
		$(OPENROAD_EXE) -exit scripts/scan_chains.tcl > $(@D)/base_order.log 2>&1 || (tail -5 $(@D)/base_order.log; exit 1)

floorplan: $(RESULTS)/1_synth.odb $(LEVEL_DIR)/plan.tcl
	$(LAYOUT) $(KEEP_NETLIST) floorplan

place: floorplan
	$(LAYOUT) $(KEEP_NETLIST) place

cts: place
	$(LAYOUT) $(KEEP_NETLIST) cts

global_route: cts
	$(LAYOUT) $(KEEP_NETLIST) grt

route: cts
	$(LAYOUT) $(KEEP_NETLIST) route

# Fill, final report, the final DEF and the merged GDS, for sign-off. The
# top takes the partition's GDS from final/.
finish: route
	$(LAYOUT) $(KEEP_NETLIST) finish
	mkdir -p $(LEVEL_DIR)/final
	ln -sf ../results/6_final.gds $(LEVEL_DIR)/final/$(LEVEL).gds

# Spare cells in the finished layout, and their views
spares: finish
	$(call spare_stage,$(LEVEL_DIR),$(LEVEL)$(if $(SHRUNK),_shrunk),$(SLOW_LIBS) $(MACRO_LIBS),M2-M6,$(LAYOUT) $(KEEP_NETLIST))
	ln -sf ../results/6_final.gds $(LEVEL_DIR)/spares/final/$(LEVEL).gds
	$(MAKE) --no-print-directory views LEVEL=$(LEVEL) REVISION=$(REVISION) \
		VIEWS_DIR=$(LEVEL_DIR)/spares/views VIEW_ODB=$(LEVEL_DIR)/spares/results/6_final.odb

# Checks and pictures of the placed design
PLACED_DEF := $(RESULTS)/3_place.def
$(PLACED_DEF): $(RESULTS)/3_place.odb
	ODB_IN=$< DEF_OUT=$@ $(OPENROAD_EXE) -exit flow/common/write_def.tcl

check_floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --plan $(PARTITIONS) \
		--level $(LEVEL) --config flow/$(LEVEL)/config.mk --config flow/common/layout.mk

# Views for the top: abstract LEF and one timing model a corner, from the
# latest database of the level. The SDC is the functional one without its
# driving cells, which the model would count into every arc.
VIEW_CORNERS := SS FF TT
VIEWS_DIR := $(LEVEL_DIR)/views
VIEW_ODB = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_route 6_final,$(RESULTS)/$(stage).odb)))
VIEW_SDC := $(VIEWS_DIR)/sdc/func.sdc

views: $(VIEWS_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)

$(VIEW_SDC): $(CONSTRAINTS)/common.sdc $(CONSTRAINTS)/func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $(CONSTRAINTS)/common.sdc > $(@D)/common.sdc
	cp $(CONSTRAINTS)/func.sdc $@

$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEW_ODB) $(VIEW_SDC) flow/common/views.tcl
	test -n "$(VIEW_ODB)" || (echo "$(LEVEL) has no placed database yet"; exit 1)
	ODB_IN=$(VIEW_ODB) VIEW_SDC=$(VIEW_SDC) VIEW_NAME=$(LEVEL)_$* VIEW_LIB=$@ \
		VIEW_LEF=$(if $(filter TT,$*),$(VIEWS_DIR)/$(LEVEL).lef) \
		VIEW_LIBS="$(call corner_libs,$*) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_FREE_TEST_PINS=1 \
		$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/common/views.tcl > $(VIEWS_DIR)/$(LEVEL)_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_DIR)/$(LEVEL)_$*.log; exit 1)

# The typical session writes the abstract too.
$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_TT.lib

image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF_IN=$(PLACED_DEF) IMAGE_OUT=$(LEVEL_DIR)/placed.png \
		LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(VIEWER_EXE) -exit flow/common/image.tcl

# Picture of the routed level, for the documents
final_image: $(RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.5 DEF_IN=$< IMAGE_OUT=$(LEVEL_DIR)/final.png \
		LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(VIEWER_EXE) -exit flow/common/image.tcl

clean:
	rm -rf $(LEVEL_DIR)
