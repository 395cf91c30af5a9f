# Top level: floorplan generation, layout through global route and the strip
# cut report. The root Makefile gives BUILD_DIR, FLOW_HOME, PLATFORM_DIR,
# TECH_LEF, CELL_LEFS, PYTHON, DONT_USE, LAYOUT_VARS and VIEWER_EXE.

TOP_REVISION ?= base
TOP_EAST_EDGE ?=
TOP_PARTITIONS ?= flow/partitions.json
TOP_DIR = $(abspath $(BUILD_DIR))/ede_top
TOP_BUILD = $(TOP_DIR)/$(TOP_REVISION)
TOP_FLOORPLAN_DIR = $(TOP_BUILD)/floorplan
TOP_NETLIST ?= $(TOP_DIR)/synth/ede_top.v
TOP_RESULTS = $(TOP_BUILD)/results
TOP_REPORTS = $(TOP_BUILD)/reports

TOP_FLOORPLAN_FILES = $(addprefix $(TOP_FLOORPLAN_DIR)/,floorplan.mk sites.tcl pins.tcl floorplan.json)
TOP_KEEP_NETLIST = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_LAYOUT = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ede_top/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) FLOW_SDC=$(TOP_DIR)/func.sdc \
	TOP_FLOORPLAN_DIR=$(TOP_FLOORPLAN_DIR) \
	DONT_USE_CELLS="$(DONT_USE)" FLOW_FREE_TEST_PINS=1 $(LAYOUT_VARS)

.PHONY: top-plan top-floorplan top-place top-cts top-grt top-cuts top-image

# Outline, sites and pins, with planned abstracts of the partitions
$(TOP_FLOORPLAN_FILES) &: flow/top_floorplan.py $(TOP_PARTITIONS)
	$(PYTHON) flow/top_floorplan.py --partitions $(TOP_PARTITIONS) --out $(TOP_FLOORPLAN_DIR) \
		--abstracts $(if $(TOP_EAST_EDGE),--east-edge $(TOP_EAST_EDGE))

top-plan: $(TOP_FLOORPLAN_FILES)

# Constraints: the shared part, then the mode
$(TOP_DIR)/%.sdc: constraints/ede_top/common.sdc constraints/ede_top/%.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_DIR)/func.sdc $(TOP_FLOORPLAN_FILES)
	$(TOP_LAYOUT) clean_synth synth

top-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) floorplan

top-place: top-floorplan
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) place

top-cts: top-place
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) cts

top-grt: top-cts
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) grt

# Routing demand against free tracks at the strip cuts, and the congestion map
TOP_VIEW_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_FLOORPLAN_DIR)/ede_group.lef \
	$(TOP_FLOORPLAN_DIR)/ede_compare.lef

top-cuts: top-grt
	$(PYTHON) flow/ede_top/strip_cuts.py --floorplan $(TOP_FLOORPLAN_DIR)/floorplan.json \
		--def $(TOP_RESULTS)/5_1_grt.def --guides $(TOP_RESULTS)/route.guide \
		$(addprefix --lef ,$(TOP_VIEW_LEFS)) \
		--congestion $(TOP_REPORTS)/congestion_post_recover_power.rpt \
		--json $(TOP_REPORTS)/strip_cuts.json --map $(TOP_REPORTS)/congestion.png \
		| tee $(TOP_REPORTS)/strip_cuts.txt

top-image: top-grt
	QT_QPA_PLATFORM=offscreen DEF_IN=$(TOP_RESULTS)/5_1_grt.def IMAGE_OUT=$(TOP_REPORTS)/placed.png \
		LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_VIEW_LEFS)" $(VIEWER_EXE) -exit flow/ede_top/image.tcl
