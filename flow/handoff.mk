# Views of both revisions of the top for the parent, and the late change's
# exit checks:
#
#   make handoff                 GDS, abstract, timing models, netlists, SPEF,
#                                SDC and a manifest in build/handoff/REVISION/
#   make handoff_base            one revision
#   make exit_checks             channel group GDS alike, each abstract in the parent's slot
#   make handoff_correlation     the timing models against flat timing at the ports
#   make handoff_tables          the generated tables of doc/integration.rst
#
# Every file is made again when its source in build/ is newer, so a rebuilt
# layout brings new views. The partitions' views are read, never made here:
# new ones come with a new top, whose database is a prerequisite.

HANDOFF_REVISIONS := base shrunk
HANDOFF_DIR = $(abspath $(BUILD_DIR))/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_MODEL_CORNERS := SS FF TT
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_LEVELS := ede_top ede_group ede_compare
HANDOFF_CORRELATION_DIR = $(HANDOFF_DIR)/correlation
HANDOFF_CORRELATION_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_CORRELATION_LIMIT ?= 5
HANDOFF_CORRELATION_KNOWN ?= scripts/handoff_correlation_known.csv
HANDOFF_TRACE ?=

# Sources of a revision: its top, the channel group's one database and its
# own compare partition
handoff_top = $(FINAL_TOP_$(1))/results
handoff_group = $(FINAL_GROUP)
handoff_compare = $(FINAL_COMPARE_$(1))
handoff_level_results = $(if $(filter ede_top,$(2)),$(call handoff_top,$(1)),$(call handoff_$(subst ede_,,$(2)),$(1))/results)

# Libraries of a session: the kit's cells, the FIFO macros and both
# partitions' timing models at the corner
handoff_libs = $(call corner_libs,$(2)) $(LIB_DIR)/fakeregfile_64x64.lib \
	$(call handoff_group,$(1))/views/ede_group_$(2).lib $(call handoff_compare,$(1))/views/ede_compare_$(2).lib

# The models take no driving cell on the ports, since it would count into
# every arc and the parent drives the pins with cells of its own.
HANDOFF_COMMON_SDC = $(HANDOFF_DIR)/constraints/common.sdc
$(HANDOFF_COMMON_SDC): constraints/ede_top/common.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Mode and corner of a model, from its name (func_SS)
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

define handoff_revision
HANDOFF_INPUTS_$(1) := $(call handoff_top,$(1))/6_final.odb $(call handoff_top,$(1))/6_final.spef \
	$(HANDOFF_COMMON_SDC) scripts/handoff_views.tcl
HANDOFF_FILES_$(1) := $(HANDOFF_DIR)/$(1)/gds/ede_top.gds $(HANDOFF_DIR)/$(1)/lef/ede_top.lef \
	$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/$(1)/lib/ede_top_func_$(corner).lib) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/$(1)/lib/ede_top_shift_$(corner).lib) \
	$(foreach mode,func shift,$(HANDOFF_DIR)/$(1)/sdc/ede_top_$(mode).sdc) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(1)/verilog/$(level).v $(HANDOFF_DIR)/$(1)/spef/$(level).spef)

# Merged GDS, once it is seen to hold both partitions with their geometry
$(HANDOFF_DIR)/$(1)/gds/ede_top.gds: $(call handoff_top,$(1))/6_final.gds scripts/handoff_gds.py
	mkdir -p $$(@D)
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $$< --top ede_top \
		--partition ede_group=4:$(call handoff_group,$(1))/views/ede_group.lef \
		--partition ede_compare=1:$(call handoff_compare,$(1))/views/ede_compare.lef
	cp $$< $$@

# Timing models, one session a corner and mode. The slow sessions write the
# mode's constraints too, with the reference pins of the port budgets written
# out, and the typical one the abstract. Both are touched after the model, so
# that make finds them no older than it.
$(HANDOFF_DIR)/$(1)/lib/ede_top_%.lib: $$(HANDOFF_INPUTS_$(1)) constraints/ede_top/func.sdc constraints/ede_top/shift.sdc
	mkdir -p $(HANDOFF_DIR)/logs/$(1) $$(@D) $(HANDOFF_DIR)/$(1)/sdc $(HANDOFF_DIR)/$(1)/lef
	HANDOFF_LIBS="$$(call handoff_libs,$(1),$$(call handoff_corner,$$*))" \
		HANDOFF_ODB=$(call handoff_top,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_top,$(1))/6_final.spef \
		HANDOFF_SDC="$(HANDOFF_COMMON_SDC) $(CURDIR)/constraints/ede_top/$$(call handoff_mode,$$*).sdc" \
		HANDOFF_LIB_OUT=$$@ \
		HANDOFF_SDC_OUT=$$(if $$(filter SS,$$(call handoff_corner,$$*)),$(HANDOFF_DIR)/$(1)/sdc/ede_top_$$(call handoff_mode,$$*).sdc) \
		HANDOFF_LEF_OUT=$$(if $$(filter func_TT,$$*),$(HANDOFF_DIR)/$(1)/lef/ede_top.lef) \
		$(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/handoff_views.tcl \
		> $(HANDOFF_DIR)/logs/$(1)/$$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/$(1)/$$*.log; exit 1)
	$$(if $$(filter SS,$$(call handoff_corner,$$*)),touch $(HANDOFF_DIR)/$(1)/sdc/ede_top_$$(call handoff_mode,$$*).sdc)
	$$(if $$(filter func_TT,$$*),touch $(HANDOFF_DIR)/$(1)/lef/ede_top.lef)

$(HANDOFF_DIR)/$(1)/sdc/ede_top_%.sdc: $(HANDOFF_DIR)/$(1)/lib/ede_top_%_SS.lib ;
$(HANDOFF_DIR)/$(1)/lef/ede_top.lef: $(HANDOFF_DIR)/$(1)/lib/ede_top_func_TT.lib ;

# Final netlists and parasitics of each level, as the flow wrote them. The
# kit's extraction rules have one corner, so one SPEF serves every corner.
$(foreach level,$(HANDOFF_LEVELS),
$(HANDOFF_DIR)/$(1)/verilog/$(level).v: $(call handoff_level_results,$(1),$(level))/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/spef/$(level).spef: $(call handoff_level_results,$(1),$(level))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@
)

# Size, checksum and origin of every file
$(HANDOFF_DIR)/$(1)/manifest.csv: $$(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)/$(1) --revision $(1) \
		--layout $(call handoff_top,$(1))/6_final.odb \
		--source gds/ede_top.gds=$(call handoff_top,$(1))/6_final.gds \
		$(foreach level,$(HANDOFF_LEVELS),--source verilog/$(level).v=$(call handoff_level_results,$(1),$(level))/6_final.v \
			--source spef/$(level).spef=$(call handoff_level_results,$(1),$(level))/6_final.spef) \
		--source '*=$(call handoff_top,$(1))/6_final.odb' --output $$@

.PHONY: handoff_$(1)
handoff_$(1): $(HANDOFF_DIR)/$(1)/manifest.csv

# Correlation sessions: flat timing of every routed level first, which gives
# each port's slack and the times that its budget sets there, then the model
# with those times at its ports
$(HANDOFF_CORRELATION_DIR)/$(1)_%.flat.pins: $(call handoff_top,$(1))/6_final.v $(call handoff_top,$(1))/6_final.spef \
		$(call handoff_group,$(1))/results/6_final.v $(call handoff_compare,$(1))/results/6_final.v \
		constraints/ede_top/common.sdc constraints/ede_top/func.sdc constraints/ede_top/shift.sdc scripts/handoff_correlation.tcl
	mkdir -p $$(@D)
	HANDOFF_SIDE=flat HANDOFF_MODE=$$(call handoff_mode,$$*) HANDOFF_CORNER=$$(call handoff_corner,$$*) \
		HANDOFF_LIBS="$$(call corner_libs,$$(call handoff_corner,$$*)) $(STA_MACRO_LIBS)" \
		HANDOFF_NETLISTS="$(call handoff_group,$(1))/results/6_final.v $(call handoff_compare,$(1))/results/6_final.v $(call handoff_top,$(1))/6_final.v" \
		HANDOFF_SPEF=$(call handoff_top,$(1))/6_final.spef \
		HANDOFF_PARTITION_SPEFS="$(foreach copy,0 1 2 3,g_group[$(copy)].u_group $(call handoff_group,$(1))/results/6_final.spef) u_compare $(call handoff_compare,$(1))/results/6_final.spef" \
		HANDOFF_SDC="constraints/ede_top/common.sdc constraints/ede_top/$$(call handoff_mode,$$*).sdc" \
		HANDOFF_BUDGETS=$$(@D)/$(1)_$$*.budgets HANDOFF_PINS=$$@ HANDOFF_TRACE="$(HANDOFF_TRACE)" \
		$(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/handoff_correlation.tcl > $$(@D)/$(1)_$$*.flat.log 2>&1 \
		|| (tail -20 $$(@D)/$(1)_$$*.flat.log; exit 1)

$(HANDOFF_CORRELATION_DIR)/$(1)_%.model.pins: $(HANDOFF_CORRELATION_DIR)/$(1)_%.flat.pins $(HANDOFF_DIR)/$(1)/lib/ede_top_%.lib
	HANDOFF_SIDE=model HANDOFF_MODE=$$(call handoff_mode,$$*) HANDOFF_CORNER=$$(call handoff_corner,$$*) \
		HANDOFF_LIBS="$$(call corner_libs,$$(call handoff_corner,$$*)) $(HANDOFF_DIR)/$(1)/lib/ede_top_$$*.lib" \
		HANDOFF_NETLIST=$(call handoff_top,$(1))/6_final.v \
		HANDOFF_SDC="constraints/ede_top/common.sdc constraints/ede_top/$$(call handoff_mode,$$*).sdc" \
		HANDOFF_BUDGETS=$$(@D)/$(1)_$$*.budgets HANDOFF_PINS=$$@ HANDOFF_TRACE="$(HANDOFF_TRACE)" \
		$(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/handoff_correlation.tcl > $$(@D)/$(1)_$$*.model.log 2>&1 \
		|| (tail -20 $$(@D)/$(1)_$$*.model.log; exit 1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff handoff_correlation handoff_tables exit_checks exit_group_gds exit_parent_fit
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff_$(revision))

# Model against flat slack, port group by port group, in the comparison of the
# partitions' model correlation. A difference over the limit fails unless the
# known table gives its reason. HANDOFF_TRACE="res_ready" prints full paths.
HANDOFF_CORRELATION_PAIRS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach session,$(HANDOFF_CORRELATION_SESSIONS), \
	$(revision)_$(session) $(HANDOFF_CORRELATION_DIR)/$(revision)_$(session).model.pins \
	$(HANDOFF_CORRELATION_DIR)/$(revision)_$(session).flat.pins))

handoff_correlation: $(filter %.pins,$(HANDOFF_CORRELATION_PAIRS)) $(HANDOFF_CORRELATION_KNOWN)
	CORRELATION_VIEW=compare CORRELATION_SESSIONS="$(HANDOFF_CORRELATION_PAIRS)" \
		CORRELATION_LIMIT=$(HANDOFF_CORRELATION_LIMIT) CORRELATION_KNOWN=$(HANDOFF_CORRELATION_KNOWN) \
		CORRELATION_REPORT=$(HANDOFF_CORRELATION_DIR)/handoff_correlation.txt tclsh scripts/model_correlation.tcl

# Pin and clock tables of the integration notes, from the files of both revisions
handoff_tables: handoff handoff_correlation
	$(PYTHON) scripts/handoff_tables.py --handoff $(HANDOFF_DIR) --doc doc/integration.rst

# Late change exit criteria of our own. The others are named in the
# integration notes: equivalence of the final netlists (equiv_final), the
# pin comparison (top-pins) and the sustained run in the bench.
exit_checks: exit_group_gds exit_parent_fit

exit_group_gds: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/gds/ede_top.gds)
	$(HANDOFF_PYTHON) scripts/handoff_same_cell.py --cell ede_group $^

exit_parent_fit: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/lef/ede_top.lef)
	@failed=0; \
	for revision in $(HANDOFF_REVISIONS); do \
		$(HANDOFF_PYTHON) scripts/handoff_parent_fit.py $(HANDOFF_DIR)/base/lef/ede_top.lef \
			$(HANDOFF_DIR)/$$revision/lef/ede_top.lef || failed=1; \
	done; \
	exit $$failed
