# Partition timing models against the flat netlists at the top: make model_correlation

CORRELATION_DIR ?= $(abspath $(BUILD_DIR))/correlation
CORRELATION_REVISIONS ?= base shrunk
CORRELATION_MODES ?= func shift
CORRELATION_CORNERS ?= SS FF
CORRELATION_LIMIT ?= 5
CORRELATION_KNOWN ?= scripts/model_correlation_known.csv
CORRELATION_TRACE ?=

# Routed levels of each revision. The shrunk revision has its own compare
# partition and top, and the base channel group.
CORRELATION_BUILD = $(abspath $(BUILD_DIR))
CORRELATION_GROUP = $(FINAL_GROUP)
CORRELATION_COMPARE_base = $(FINAL_COMPARE_base)
CORRELATION_COMPARE_shrunk = $(FINAL_COMPARE_shrunk)
CORRELATION_TOP_base = $(FINAL_TOP_base)/results
CORRELATION_TOP_shrunk = $(FINAL_TOP_shrunk)/results
CORRELATION_TOP_SPEF_base ?= $(CORRELATION_TOP_base)/6_final.spef
CORRELATION_TOP_SPEF_shrunk ?= $(CORRELATION_TOP_shrunk)/6_final.spef

# Timing models, which a candidate view can stand in for
CORRELATION_GROUP_VIEWS ?= $(CORRELATION_GROUP)/views
CORRELATION_COMPARE_VIEWS_base ?= $(CORRELATION_COMPARE_base)/views
CORRELATION_COMPARE_VIEWS_shrunk ?= $(CORRELATION_COMPARE_shrunk)/views

# Inputs of a view: $(1) revision, $(2) corner
correlation_models = $(CORRELATION_GROUP_VIEWS)/ede_group_$(2).lib $(CORRELATION_COMPARE_VIEWS_$(1))/ede_compare_$(2).lib
correlation_netlists_model = $(CORRELATION_TOP_$(1))/6_final.v
correlation_netlists_flat = $(CORRELATION_GROUP)/results/6_final.v $(CORRELATION_COMPARE_$(1))/results/6_final.v \
	$(CORRELATION_TOP_$(1))/6_final.v
correlation_spefs = $(foreach copy,0 1 2 3,g_group[$(copy)].u_group $(CORRELATION_GROUP)/results/6_final.spef) \
	u_compare $(CORRELATION_COMPARE_$(1))/results/6_final.spef

# One session: $(1) revision, $(2) view, $(3) mode, $(4) corner
correlation_stem = $(CORRELATION_DIR)/$(1)_$(2)_$(3)_$(4)
define correlation_session
( CORRELATION_VIEW=$(2) CORRELATION_MODE=$(3) CORRELATION_CORNER=$(4) \
	CORRELATION_DESIGN=ede_top CORRELATION_CELLS="ede_group ede_compare" \
	CORRELATION_LIBS="$(call corner_libs,$(4)) $(STA_MACRO_LIBS) $(if $(filter model,$(2)),$(call correlation_models,$(1),$(4)))" \
	CORRELATION_NETLISTS="$(call correlation_netlists_$(2),$(1))" \
	CORRELATION_TOP_SPEF=$(CORRELATION_TOP_SPEF_$(1)) \
	CORRELATION_PARTITION_SPEFS="$(if $(filter flat,$(2)),$(call correlation_spefs,$(1)))" \
	CORRELATION_SDC="constraints/ede_top/common.sdc constraints/ede_top/$(3).sdc" \
	CORRELATION_TRACE="$(CORRELATION_TRACE)" CORRELATION_PINS=$(call correlation_stem,$(1),$(2),$(3),$(4)).pins \
	CORRELATION_MODEL_SDC=$(call correlation_stem,$(1),model,$(3),$(4)).sdc \
	$(OPENROAD_EXE) -threads 1 -exit scripts/model_correlation.tcl > $(call correlation_stem,$(1),$(2),$(3),$(4)).log 2>&1; \
	echo $$? > $(call correlation_stem,$(1),$(2),$(3),$(4)).status ) &
endef

CORRELATION_SESSIONS = $(foreach revision,$(CORRELATION_REVISIONS),$(foreach mode,$(CORRELATION_MODES), \
	$(foreach corner,$(CORRELATION_CORNERS),$(revision)_$(mode)_$(corner) \
	$(call correlation_stem,$(revision),model,$(mode),$(corner)).pins $(call correlation_stem,$(revision),flat,$(mode),$(corner)).pins)))

.PHONY: model_correlation

# Sessions four at a time, one a mode and corner, then the comparison
model_correlation:
	mkdir -p $(CORRELATION_DIR)
	rm -f $(CORRELATION_DIR)/*.pins $(CORRELATION_DIR)/*.status $(CORRELATION_DIR)/*.log
	@echo "model correlation of $(CORRELATION_REVISIONS), logs in $(CORRELATION_DIR)"
	@$(foreach revision,$(CORRELATION_REVISIONS),$(foreach view,model flat, \
		$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS), \
		$(call correlation_session,$(revision),$(view),$(mode),$(corner)))) wait;))
	@failed=0; \
	for status in $(CORRELATION_DIR)/*.status; do \
		if [ "$$(cat $$status)" != 0 ]; then \
			grep -h '^Error' $${status%.status}.log; \
			echo "FAIL  session $$(basename $${status%.status}), see $${status%.status}.log"; \
			failed=1; \
		fi; \
	done; \
	[ $$failed = 0 ] || exit 1
	CORRELATION_VIEW=compare CORRELATION_SESSIONS="$(CORRELATION_SESSIONS)" CORRELATION_LIMIT=$(CORRELATION_LIMIT) \
		CORRELATION_KNOWN=$(CORRELATION_KNOWN) CORRELATION_REPORT=$(CORRELATION_DIR)/model_correlation.txt \
		tclsh scripts/model_correlation.tcl
