# Late functional change of the compare partitions, made in metal on the
# spare cells of the signed-off base layouts
#
#   make eco-source        the sources with the change, in build/eco/src/
#
# rtl/, tb/ and model/ stay as the base layouts were built from them; the
# change stands as a patch in eco/ that is applied to a copy.

ECO_PATCH := eco/histogram_bins.patch
ECO_SOURCE_DIR = $(abspath $(BUILD_DIR))/eco/src
ECO_SOURCE_STAMP = $(ECO_SOURCE_DIR)/.patched
ECO_SOURCE_FOLDERS := rtl tb model designs
ECO_RTL = $(subst $(RTL_DIR)/,$(ECO_SOURCE_DIR)/rtl/,$(RTL))

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

# The copied design descriptions name the patched files, which sign-off reads
# from the project's root.
$(ECO_SOURCE_STAMP): $(ECO_PATCH) $(foreach folder,$(ECO_SOURCE_FOLDERS),$(wildcard $(folder)/*))
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCE_DIR)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb|model)/#"$(BUILD_DIR)/eco/src/\1/#' $(ECO_SOURCE_DIR)/designs/*.json
	touch $@

# The changed compare partition, synthesized again as the base was
ECO_BUILD = $(abspath $(BUILD_DIR))/eco
ECO_NETLIST = $(ECO_BUILD)/ede_compare/synth/ede_compare.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory synth LEVEL=ede_compare BUILD_DIR=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE_DIR)/rtl

# The ECO of a compare partition, on its spare-cell base: the patch from the
# changed registers' cones (scripts/eco_patch.py), its gates on the nearest
# free spares with the routing of the touched nets (flow/common/eco_spares.tcl),
# then the flow's final report and GDS, a check of the routed netlist against
# the resynthesized one, and the views.
#
#   make eco LEVEL=ede_compare [REVISION=shrunk]
ECO_LEVEL_DIR = $(LEVEL_DIR)/eco
ECO_BASE_DIR = $(LEVEL_DIR)/spares
ECO_PATCH_ARGS = --liberty $(SLOW_LIBS) $(MACRO_LIBS) --top $(LEVEL) --hold scan_en=0 --hold test_mode=0 \
	--inserted-port 'scan_out*' --new $(ECO_NETLIST)
ECO_SCRIPTS := scripts/eco_patch.py flow/common/eco_spares.tcl

# Aims of the change in ps: setup of its new paths at SS and FF, their hold
# at FF and at SS, and how far the whole design's setup WNS at SS and hold
# WNS at FF may fall below the base. A base net gains at most
# ECO_MAX_ADDED_LOADS pins from the patch.
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 12
ECO_HOLD_MARGIN_SS ?= 5
ECO_DESIGN_DROP ?= 3
ECO_MAX_ADDED_LOADS ?= 4
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_MARGIN_SS) $(ECO_DESIGN_DROP) $(ECO_MAX_ADDED_LOADS)

.PHONY: eco eco-layout
eco: eco-layout
	ln -sf ../results/6_final.gds $(ECO_LEVEL_DIR)/final/$(LEVEL).gds
	$(MAKE) --no-print-directory views LEVEL=$(LEVEL) REVISION=$(REVISION) \
		VIEWS_DIR=$(ECO_LEVEL_DIR)/views VIEW_ODB=$(ECO_LEVEL_DIR)/results/6_final.odb

# The stage runs again when its scripts, aims, the base or the new netlist
# change.
eco-layout: $(ECO_NETLIST)
	test "$(LEVEL)" = ede_compare || (echo "the change is in the compare partition only"; exit 1)
	@sum=$$( (cat $(ECO_SCRIPTS); echo $(ECO_SETTINGS); sha1sum < $(ECO_BASE_DIR)/results/6_final.odb; \
		sha1sum < $(ECO_NETLIST)) | sha1sum | cut -c1-40); \
	if [ "$$sum" != "$$(cat $(ECO_LEVEL_DIR)/eco.stamp 2>/dev/null)" ]; then \
		rm -rf $(ECO_LEVEL_DIR); \
		mkdir -p $(ECO_LEVEL_DIR)/results $(ECO_LEVEL_DIR)/logs $(ECO_LEVEL_DIR)/reports $(ECO_LEVEL_DIR)/final; \
		$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --max-added-loads $(ECO_MAX_ADDED_LOADS) \
			--base $(ECO_BASE_DIR)/results/6_final.v \
			--tcl $(ECO_LEVEL_DIR)/patch.tcl --summary $(ECO_LEVEL_DIR)/patch.txt > $(ECO_LEVEL_DIR)/logs/eco_patch.log 2>&1 \
			|| { tail -20 $(ECO_LEVEL_DIR)/logs/eco_patch.log; exit 1; }; \
		ODB_IN=$(ECO_BASE_DIR)/results/6_final.odb ODB_OUT=$(ECO_LEVEL_DIR)/results/6_1_fill.odb \
			ECO_PATCH=$(ECO_LEVEL_DIR)/patch.tcl ECO_SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
			ECO_FAST_LIBS="$(call corner_libs,FF) $(MACRO_LIBS)" ECO_SDC=$(ECO_BASE_DIR)/results/6_final.sdc \
			ECO_LAYERS=M2-M6 PLATFORM_DIR=$(PLATFORM_DIR) ECO_REPORT=$(ECO_LEVEL_DIR)/reports/eco.txt \
			ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
			ECO_HOLD_MARGIN_SS=$(ECO_HOLD_MARGIN_SS) ECO_DESIGN_DROP=$(ECO_DESIGN_DROP) \
			ECO_DRC_REPORT=$(ECO_LEVEL_DIR)/reports/eco_drc.rpt \
			$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/common/eco_spares.tcl > $(ECO_LEVEL_DIR)/logs/eco_spares.log 2>&1 \
			|| { tail -20 $(ECO_LEVEL_DIR)/logs/eco_spares.log; exit 1; }; \
		cp $(ECO_BASE_DIR)/results/6_final.sdc $(ECO_LEVEL_DIR)/results/6_1_fill.sdc; \
		cp $(ECO_BASE_DIR)/results/6_final.sdc $(ECO_LEVEL_DIR)/results/6_final.sdc; \
		$(LAYOUT) $(KEEP_NETLIST) WORK_HOME=$(ECO_LEVEL_DIR) RESULTS_DIR=$(ECO_LEVEL_DIR)/results \
			LOG_DIR=$(ECO_LEVEL_DIR)/logs REPORTS_DIR=$(ECO_LEVEL_DIR)/reports OBJECTS_DIR=$(ECO_LEVEL_DIR)/objects \
			do-6_report do-gds > $(ECO_LEVEL_DIR)/logs/6_eco_finish.log 2>&1 \
			|| { tail -20 $(ECO_LEVEL_DIR)/logs/6_eco_finish.log; exit 1; }; \
		$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) --verify --base $(ECO_LEVEL_DIR)/results/6_final.v \
			--summary $(ECO_LEVEL_DIR)/verify.txt > $(ECO_LEVEL_DIR)/logs/eco_verify.log 2>&1 \
			|| { tail -20 $(ECO_LEVEL_DIR)/logs/eco_verify.log; exit 1; }; \
		echo $$sum > $(ECO_LEVEL_DIR)/eco.stamp; \
	fi
	@cat $(ECO_LEVEL_DIR)/reports/eco.txt

# The tops keep their spare-cell base; their GDS takes the compare partition
# with the change.
#
#   make top-eco [TOP_REVISION=shrunk]
TOP_ECO_DIR = $(TOP_BUILD)/eco
TOP_ECO_GDS = $(TOP_PARTITION_BUILD)/ede_group/spares/final/ede_group.gds $(TOP_COMPARE_BUILD)/eco/final/ede_compare.gds

.PHONY: top-eco
top-eco:
	rm -rf $(TOP_ECO_DIR)
	mkdir -p $(TOP_ECO_DIR)/results $(TOP_ECO_DIR)/logs
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc; do \
		ln -s ../../spares/results/$$file $(TOP_ECO_DIR)/results/$$file; \
	done
	$(TOP_LAYOUT) $(TOP_KEEP_NETLIST) WORK_HOME=$(TOP_ECO_DIR) RESULTS_DIR=$(TOP_ECO_DIR)/results \
		LOG_DIR=$(TOP_ECO_DIR)/logs REPORTS_DIR=$(TOP_ECO_DIR)/reports OBJECTS_DIR=$(TOP_ECO_DIR)/objects \
		TOP_PARTITION_GDS="$(TOP_ECO_GDS)" do-gds > $(TOP_ECO_DIR)/logs/6_eco_gds.log 2>&1 \
		|| { tail -20 $(TOP_ECO_DIR)/logs/6_eco_gds.log; exit 1; }
