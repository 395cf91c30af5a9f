# Top level: synthesis with the partitions as black boxes, floorplan
# generation, layout to the merged GDS, the strip cut report and the pin
# comparison between revisions. The root Makefile gives BUILD_DIR, FLOW_HOME,
# PLATFORM_DIR, LIB_DIR, TECH_LEF, CELL_LEFS, PYTHON, DONT_USE, LAYOUT_VARS
# and VIEWER_EXE.

TOP_REVISION ?= base
TOP_EAST_EDGE ?=
TOP_SHRUNK := $(filter shrunk,$(TOP_REVISION))
TOP_PARTITIONS ?= $(if $(TOP_SHRUNK),flow/partitions_shrunk.json,flow/partitions.json)
TOP_DIR = $(abspath $(BUILD_DIR))/ede_top
TOP_BUILD = $(TOP_DIR)/$(TOP_REVISION)
TOP_FLOORPLAN_DIR = $(TOP_BUILD)/floorplan
TOP_NETLIST ?= $(TOP_DIR)/synth/ede_top.v
TOP_RESULTS = $(TOP_BUILD)/results
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_RTL = rtl/ede_pkg.sv $(filter-out %/ede_pkg.sv,$(wildcard rtl/*.sv))

# Partition views: the routed partitions' abstracts and timing models once
# they exist, else the generator's planned abstracts and no timing. The shrunk
# revision takes the shrunk compare partition and the base channel group.
TOP_PARTITION_BUILD ?= $(abspath $(BUILD_DIR))
TOP_COMPARE_BUILD = $(TOP_PARTITION_BUILD)/ede_compare$(if $(TOP_SHRUNK),_shrunk)
TOP_GROUP_VIEWS = $(TOP_PARTITION_BUILD)/ede_group/views
TOP_COMPARE_VIEWS = $(TOP_COMPARE_BUILD)/views
TOP_GROUP_LEF = $(or $(wildcard $(TOP_GROUP_VIEWS)/ede_group.lef),$(TOP_FLOORPLAN_DIR)/ede_group.lef)
TOP_COMPARE_LEF = $(or $(wildcard $(TOP_COMPARE_VIEWS)/ede_compare.lef),$(TOP_FLOORPLAN_DIR)/ede_compare.lef)
TOP_PARTITION_LIBS_SS = $(wildcard $(TOP_GROUP_VIEWS)/ede_group_SS.lib $(TOP_COMPARE_VIEWS)/ede_compare_SS.lib)
TOP_PARTITION_LIBS_FF = $(wildcard $(TOP_GROUP_VIEWS)/ede_group_FF.lib $(TOP_COMPARE_VIEWS)/ede_compare_FF.lib)
TOP_PARTITION_GDS = $(wildcard $(TOP_PARTITION_BUILD)/ede_group/final/ede_group.gds \
	$(TOP_COMPARE_BUILD)/final/ede_compare.gds)

TOP_FLOORPLAN_FILES = $(addprefix $(TOP_FLOORPLAN_DIR)/,floorplan.mk sites.tcl pins.tcl floorplan.json)
TOP_KEEP_NETLIST = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# The shrunk revision keeps the base layout's logic: the top's chains in the
# base order, and no cones of logic built anew by the repair steps.
TOP_BASE_SCAN_ORDER = $(TOP_DIR)/base/scan/base_order.txt
TOP_REVISION_VARS = $(if $(TOP_SHRUNK),SCAN_ORDER=$(TOP_BASE_SCAN_ORDER) SKIP_PIN_SWAP=1)

TOP_LAYOUT = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/ede_top/config.mk PLATFORM_DIR=$(PLATFORM_DIR) \
	WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) FLOW_SDC=$(TOP_DIR)/func.sdc \
	TOP_FLOORPLAN_DIR=$(TOP_FLOORPLAN_DIR) TOP_ROOT=$(CURDIR) \
	TOP_PARTITION_LEFS="$(TOP_GROUP_LEF) $(TOP_COMPARE_LEF)" \
	TOP_PARTITION_LIBS_SS="$(TOP_PARTITION_LIBS_SS)" TOP_PARTITION_LIBS_FF="$(TOP_PARTITION_LIBS_FF)" \
	TOP_PARTITION_GDS="$(TOP_PARTITION_GDS)" CLOCK_TREE_TCL=$(CLOCK_TREE_TCL) \
	DONT_USE_CELLS="$(DONT_USE)" FLOW_FREE_TEST_PINS=1 $(TOP_REVISION_VARS) $(LAYOUT_VARS)

.PHONY: top-synth top-plan top-floorplan top-place top-cts top-grt top-route top-finish top-spares top-def top-cuts top-image top-pins

# Constraints: the shared part, then the mode
$(TOP_DIR)/%.sdc: constraints/ede_top/common.sdc constraints/ede_top/%.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Synthesis of the top's own logic. The partitions are hardened apart and stay
# instances, with their timing models where they exist. The reset and pointer
# synchronizers keep their asynchronous clear, so their flops are allowed here.
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): DONT_USE := $(filter-out DFFASR*,$(DONT_USE))
$(TOP_NETLIST): MACRO_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib $(TOP_PARTITION_LIBS_SS)
$(TOP_NETLIST): MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
$(TOP_NETLIST): $(TOP_RTL) $(TOP_DIR)/func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	SYNTH_BLACKBOXES="ede_group ede_compare" \
		$(call synth_command,ede_top,$(@D),$(TOP_RTL),$(TOP_DIR)/func.sdc,$(CURDIR)/constraints/ede_top) \
		> $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/results.txt

# Outline, sites and pins, with planned abstracts of the partitions
$(TOP_FLOORPLAN_FILES) &: flow/top_floorplan.py $(TOP_PARTITIONS) rtl/ede_pkg.sv
	$(PYTHON) flow/top_floorplan.py --partitions $(TOP_PARTITIONS) --out $(TOP_FLOORPLAN_DIR) \
		--abstracts $(if $(TOP_EAST_EDGE),--east-edge $(TOP_EAST_EDGE))

top-plan: $(TOP_FLOORPLAN_FILES)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_DIR)/func.sdc $(TOP_FLOORPLAN_FILES) $(if $(TOP_SHRUNK),$(TOP_BASE_SCAN_ORDER))
	$(TOP_LAYOUT) clean_synth synth

$(TOP_BASE_SCAN_ORDER): $(TOP_DIR)/base/results/3_place.odb scripts/scan_chains.tcl
	mkdir -p $(@D)
	SCAN_DESIGN=$< SCAN_LEFS= SCAN_NETLIST=$(@D)/base_order.v SCAN_CHAINS=$@ \
		$(OPENROAD_EXE) -exit scripts/scan_chains.tcl > $(@D)/base_order.log 2>&1 || (tail -5 $(@D)/base_order.log; exit 1)

# A stage is redone when the content of its settings or hooks changes: the
# stamp holds their checksum, and a new one removes that stage's results and
# every later one, which the flow then builds again.
TOP_STAGE_INPUTS_floorplan = flow/ede_top/config.mk flow/ede_top/macro_place.tcl flow/ede_top/scan_swap.tcl \
	flow/ede_top/pdn.tcl $(TOP_FLOORPLAN_FILES)
TOP_STAGE_INPUTS_place = flow/ede_top/scan_stitch.tcl
TOP_STAGE_INPUTS_cts = flow/ede_top/clock_spine.tcl flow/ede_top/post_cts.tcl flow/ede_top/port_nets.tcl $(CLOCK_TREE_TCL)
TOP_STAGE_INPUTS_route = flow/ede_top/post_global_route.tcl
TOP_STAGE_RESULTS_floorplan = 2_* 3_* 4_* 5_* 6_*
TOP_STAGE_RESULTS_place = 3_* 4_* 5_* 6_*
TOP_STAGE_RESULTS_cts = 4_* 5_* 6_*
TOP_STAGE_RESULTS_route = 5_* 6_* eco.stamp
TOP_ROUTING_LAYERS := M2-M7

define top_stage_guard
@mkdir -p $(TOP_RESULTS)
@sum=$$(cat $(TOP_STAGE_INPUTS_$(1)) | sha1sum | cut -c1-40); \
if [ "$$sum" != "$$(cat $(TOP_RESULTS)/$(1).stamp 2>/dev/null)" ]; then \
	echo "$(1): settings changed, its results are built again"; \
	cd $(TOP_RESULTS) && rm -f $(TOP_STAGE_RESULTS_$(1)); \
	echo $$sum > $(TOP_RESULTS)/$(1).stamp; \
fi
endef

top-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(call top_stage_guard,floorplan)
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) floorplan

top-place: top-floorplan
	$(call top_stage_guard,place)
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) place

top-cts: top-place
	$(call top_stage_guard,cts)
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) cts

top-grt: top-cts
	$(call top_stage_guard,route)
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) grt

# Timing ECO between detailed routing and fill: the slow corner, the fast one,
# then the slow one again, each in a session of its own (flow/ede_top/eco.tcl);
# the first evens the clock trees out to TOP_ECO_CLOCK_SKEW ps of skew.
# The routed database before it is kept as 5_2_route_pre_eco.odb, and a new
# ECO script starts again from there. A routed database made again by the
# flow is newer than the ECO's mark, and takes the ECO again.
TOP_ECO_SESSIONS := 1:SS 2:FF 3:SS
TOP_ECO_CLOCK_SKEW := 60
TOP_ECO_CLOCK_SLEW := 70
TOP_ECO_SETUP_MARGIN := 40
TOP_ECO_HOLD_MARGIN_SS := 5
TOP_ECO_HOLD_MARGIN_FF := 12
TOP_ECO_LIBS_SS = $(call corner_libs,SS) $(LIB_DIR)/fakeregfile_64x64.lib $(TOP_PARTITION_LIBS_SS)
TOP_ECO_LIBS_FF = $(call corner_libs,FF) $(LIB_DIR)/fakeregfile_64x64.lib $(TOP_PARTITION_LIBS_FF)
TOP_ECO_SUM = $$( (cat flow/ede_top/eco.tcl flow/ede_top/port_nets.tcl $(ECO_REPAIR_TCL); echo $(TOP_ECO_SESSIONS) $(TOP_ECO_CLOCK_SKEW) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN_SS) $(TOP_ECO_HOLD_MARGIN_FF)) | sha1sum | cut -c1-40)

top-route: top-cts
	$(call top_stage_guard,route)
	@sum=$(TOP_ECO_SUM); \
	if [ -f $(TOP_RESULTS)/5_2_route_pre_eco.odb ] && [ "$$sum" != "$$(cat $(TOP_RESULTS)/eco.stamp 2>/dev/null)" ]; then \
		echo "eco: script changed, the ECO starts again from the routed database"; \
		cp $(TOP_RESULTS)/5_2_route_pre_eco.odb $(TOP_RESULTS)/5_2_route.odb; \
		cd $(TOP_RESULTS) && rm -f 5_2_eco.done 5_3_* 5_route* 6_*; \
	fi
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) $(TOP_RESULTS)/5_2_route.odb
	@if [ ! -f $(TOP_RESULTS)/5_2_eco.done ] || [ $(TOP_RESULTS)/5_2_route.odb -nt $(TOP_RESULTS)/5_2_eco.done ]; then \
		cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb; \
		input=$(TOP_RESULTS)/5_2_route_pre_eco.odb; \
		for session in $(TOP_ECO_SESSIONS); do \
			index=$${session%%:*}; corner=$${session##*:}; output=$(TOP_RESULTS)/5_2_eco_$$index.odb; \
			if [ $$corner = SS ]; then libs="$(TOP_ECO_LIBS_SS)"; hold_margin=$(TOP_ECO_HOLD_MARGIN_SS); \
			else libs="$(TOP_ECO_LIBS_FF)"; hold_margin=$(TOP_ECO_HOLD_MARGIN_FF); fi; \
			if [ $$index = 1 ]; then clock_skew=$(TOP_ECO_CLOCK_SKEW); else clock_skew=; fi; \
			ECO_CORNER=$$corner ECO_CLOCK_SKEW=$$clock_skew ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
				ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$hold_margin ECO_LIBS="$$libs" ECO_ODB_IN=$$input ECO_ODB_OUT=$$output \
				ECO_SDC=$(TOP_DIR)/func.sdc ECO_LAYERS=$(TOP_ROUTING_LAYERS) PLATFORM_DIR=$(PLATFORM_DIR) \
				ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) ECO_DONT_USE="$(DONT_USE)" \
				$(TOP_REVISION_VARS) $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/ede_top/eco.tcl \
				> $(TOP_BUILD)/logs/5_2_eco_$$index.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/5_2_eco_$$index.log; exit 1; }; \
			grep -A3 "^eco .*: after" $(TOP_BUILD)/logs/5_2_eco_$$index.log; \
			input=$$output; \
		done; \
		cp $$input $(TOP_RESULTS)/5_2_route.odb; \
		echo $(TOP_ECO_SUM) > $(TOP_RESULTS)/eco.stamp; \
		touch $(TOP_RESULTS)/5_2_eco.done; \
	fi
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) route

# Fill, final report with its DEF, and the GDS with the partitions merged in.
# Sign-off takes the top from here.
top-finish: top-route
	test -n "$(TOP_PARTITION_GDS)" || (echo "the partitions have no final GDS yet"; exit 1)
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) finish

# Spare cells in the finished top, whose GDS then takes the partitions with
# their spares
TOP_SPARE_GDS = $(TOP_PARTITION_BUILD)/ede_group/spares/final/ede_group.gds $(TOP_COMPARE_BUILD)/spares/final/ede_compare.gds

top-spares: top-finish
	$(call spare_stage,$(TOP_BUILD),ede_top,$(TOP_ECO_LIBS_SS),$(TOP_ROUTING_LAYERS),$(TOP_LAYOUT) $(TOP_KEEP_NETLIST),TOP_PARTITION_GDS="$(TOP_SPARE_GDS)",$(TOP_SPARE_GDS))

# Placed DEF, for the early sign-off run and the pin comparison
TOP_PLACED_DEF = $(TOP_RESULTS)/3_place.def
top-def: $(TOP_PLACED_DEF)
$(TOP_PLACED_DEF): $(TOP_RESULTS)/3_place.odb
	ODB_IN=$< DEF_OUT=$@ $(OPENROAD_EXE) -exit flow/common/write_def.tcl

# Routing demand against free tracks at the strip cuts, and the congestion map
TOP_VIEW_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_GROUP_LEF) $(TOP_COMPARE_LEF)

top-cuts:
	$(PYTHON) flow/ede_top/strip_cuts.py --floorplan $(TOP_FLOORPLAN_DIR)/floorplan.json \
		--def $(TOP_RESULTS)/5_1_grt.def --guides $(TOP_RESULTS)/route.guide \
		$(addprefix --lef ,$(TOP_VIEW_LEFS)) \
		--congestion $(TOP_REPORTS)/congestion_post_recover_power.rpt \
		--json $(TOP_REPORTS)/strip_cuts.json --map $(TOP_REPORTS)/congestion.png \
		| tee $(TOP_REPORTS)/strip_cuts.txt

top-image:
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.4 DEF_IN=$(TOP_RESULTS)/5_1_grt.def IMAGE_OUT=$(TOP_REPORTS)/placed.png \
		LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_VIEW_LEFS)" $(VIEWER_EXE) -exit flow/ede_top/image.tcl

# West, south and north pins of the two revisions alike, east pins in order
top-pins:
	$(PYTHON) flow/ede_top/compare_pins.py $(TOP_DIR)/base/results/3_place.def \
		$(TOP_DIR)/shrunk/results/3_place.def
