# Clock-tree slew of every routed level and the top's hold buffers: make clock_slew, make hold_buffers

CLOCK_BUILD = $(abspath $(BUILD_DIR))
CLOCK_SLEW_DIR ?= $(CLOCK_BUILD)/clock_slew
CLOCK_SLEW_CONSTRAINTS ?= constraints
CLOCK_SLEW_DESIGNS ?= group compare compare_shrunk top top_shrunk
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= SS FF TT

# Levels and revisions. Each top takes the channel group and its own
# revision's compare partition, under the instance paths of the partitions.
CLOCK_LEVEL_group := ede_group
CLOCK_LEVEL_compare := ede_compare
CLOCK_LEVEL_compare_shrunk := ede_compare
CLOCK_LEVEL_top := ede_top
CLOCK_LEVEL_top_shrunk := ede_top

CLOCK_RESULTS_group = $(FINAL_GROUP)/results
CLOCK_RESULTS_compare = $(FINAL_COMPARE_base)/results
CLOCK_RESULTS_compare_shrunk = $(FINAL_COMPARE_shrunk)/results
CLOCK_RESULTS_top = $(FINAL_TOP_base)/results
CLOCK_RESULTS_top_shrunk = $(FINAL_TOP_shrunk)/results

CLOCK_COMPARE_top := compare
CLOCK_COMPARE_top_shrunk := compare_shrunk

clock_netlists = $(if $(filter ede_top,$(CLOCK_LEVEL_$(1))), \
	$(CLOCK_RESULTS_group)/6_final.v $(CLOCK_RESULTS_$(CLOCK_COMPARE_$(1)))/6_final.v) $(CLOCK_RESULTS_$(1))/6_final.v
clock_partition_spefs = $(if $(filter ede_top,$(CLOCK_LEVEL_$(1))), \
	$(foreach copy,0 1 2 3,g_group[$(copy)].u_group $(CLOCK_RESULTS_group)/6_final.spef) \
	u_compare $(CLOCK_RESULTS_$(CLOCK_COMPARE_$(1)))/6_final.spef)

# A partition's mode file reads its common file itself; the top's does not.
clock_sdc = $(if $(filter ede_top,$(CLOCK_LEVEL_$(1))),$(CLOCK_SLEW_CONSTRAINTS)/ede_top/common.sdc) \
	$(CLOCK_SLEW_CONSTRAINTS)/$(CLOCK_LEVEL_$(1))/$(2).sdc

# The macros have one typical view, which every corner takes.
CLOCK_MACRO_LIBS = $(foreach macro,$(MACROS_ede_group) $(MACROS_ede_compare) fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

CLOCK_SLEW_STEMS = $(foreach design,$(CLOCK_SLEW_DESIGNS),$(foreach mode,$(CLOCK_SLEW_MODES), \
	$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_DIR)/$(design).$(mode).$(corner))))

.PHONY: clock_slew clock_slew_sessions hold_buffers hold_buffer_sessions

# One session a level, mode and corner, on one thread. A session that fails
# still leaves its status, so that the others run on.
clock_slew_sessions: $(addsuffix .status,$(CLOCK_SLEW_STEMS))

# Design, mode and corner of a session, from its stem
clock_session = $(word $(1),$(subst ., ,$*))

$(CLOCK_SLEW_DIR)/%.status:
	@CLOCK_DESIGN=$(call clock_session,1) CLOCK_LEVEL=$(CLOCK_LEVEL_$(call clock_session,1)) \
		CLOCK_MODE=$(call clock_session,2) CLOCK_CORNER=$(call clock_session,3) \
		CLOCK_LIBS="$(call corner_libs,$(call clock_session,3)) $(CLOCK_MACRO_LIBS)" \
		CLOCK_NETLISTS="$(strip $(call clock_netlists,$(call clock_session,1)))" \
		CLOCK_SPEF=$(CLOCK_RESULTS_$(call clock_session,1))/6_final.spef \
		CLOCK_PARTITION_SPEFS="$(strip $(call clock_partition_spefs,$(call clock_session,1)))" \
		CLOCK_SDC="$(strip $(call clock_sdc,$(call clock_session,1),$(call clock_session,2)))" \
		CLOCK_OUT=$(CLOCK_SLEW_DIR)/$* \
		$(OPENROAD_EXE) -threads 1 -exit scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$*.log 2>&1; echo $$? > $@

CLOCK_SLEW_HEADER := design mode corner clock rise_limit fall_limit pins worst margin pin

clock_slew:
	rm -rf $(CLOCK_SLEW_DIR)
	mkdir -p $(CLOCK_SLEW_DIR)
	@echo "clock-tree slew of $(CLOCK_SLEW_DESIGNS), logs in $(CLOCK_SLEW_DIR)"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(NUM_CORES) clock_slew_sessions
	@cat $(addsuffix .over,$(CLOCK_SLEW_STEMS)) > $(CLOCK_SLEW_DIR)/clock_slew_over.txt 2>/dev/null || true
	@{ echo "Slew at every clock-tree pin of the routed levels against the clock-path limit of the constraints, in ps"; \
		echo "constraints: $(abspath $(CLOCK_SLEW_CONSTRAINTS))"; \
		$(foreach design,$(CLOCK_SLEW_DESIGNS),echo "$(design): $(CLOCK_RESULTS_$(design)), SPEF of $$(date -r $(CLOCK_RESULTS_$(design))/6_final.spef '+%F %T' 2>/dev/null || echo none)";) \
		echo; \
		echo "worst: greatest rise or fall slew of the clock's tree pins; margin: least limit less slew"; \
		echo; \
		printf "%-15s %-6s %-6s %-8s %6s %6s %6s %8s %8s  %s\n" $(CLOCK_SLEW_HEADER); \
		for stem in $(CLOCK_SLEW_STEMS); do \
			if [ -s $$stem.rows ]; then grep -v '^failed' $$stem.rows; else echo "$$(basename $$stem) no result"; fi; \
		done; \
		echo; \
		echo "pins over the limit: $$(grep -c . $(CLOCK_SLEW_DIR)/clock_slew_over.txt), each in clock_slew_over.txt"; \
		cat $(addsuffix .rows,$(CLOCK_SLEW_STEMS)) 2>/dev/null | grep '^failed' || true; \
	} > $(CLOCK_SLEW_DIR)/clock_slew.txt
	@cat $(CLOCK_SLEW_DIR)/clock_slew.txt
	@failed=0; \
	for stem in $(CLOCK_SLEW_STEMS); do \
		if [ "$$(cat $$stem.status 2>/dev/null)" = 0 ] && [ -s $$stem.rows ] && ! grep -q '^failed' $$stem.rows; then \
			echo "PASS  clock slew $$(basename $$stem)"; \
		else \
			grep -h '^failed\|^Error' $$stem.log | head -5; \
			echo "FAIL  clock slew $$(basename $$stem), see $$stem.log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Hold buffers of both tops at each stage of their layout, by the class of
# path they pad. It fails where over a tenth of a top's hold buffers keep more
# than 50 ps of hold at every corner, or where the shrunk top carries over a
# tenth more than the base. The last stage is also timed at both corners, with the test
# pins free as in the flow, for the worst hold path through each buffer: the
# final database on its SPEF, an earlier one on placement estimates.
HOLD_DIR ?= $(CLOCK_BUILD)/hold_buffers
HOLD_REVISIONS ?= base shrunk
HOLD_STAGES ?= 3_place 4_cts 5_1_grt 5_2_route_pre_eco 5_2_eco_1 5_2_eco_2 5_2_eco_3 6_final
HOLD_CORNERS ?= SS FF
HOLD_COMPARE_base = $(FINAL_COMPARE_base)
HOLD_COMPARE_shrunk = $(FINAL_COMPARE_shrunk)

HOLD_SESSIONS = $(foreach revision,$(HOLD_REVISIONS),$(foreach stage,$(HOLD_STAGES),$(HOLD_DIR)/$(revision).$(stage).txt) \
	$(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/$(revision).$(lastword $(HOLD_STAGES)).$(corner).txt))

hold_session = $(word $(1),$(subst ., ,$*))

# The stages of the layout come from the top's own results, the last from the
# finished layout that the checks read
hold_stage_results = $(if $(filter 6_final,$(2)),$(FINAL_TOP_$(1))/results,$(CLOCK_BUILD)/ede_top/$(1)/results)
hold_libs = $(call corner_libs,$(1)) $(LIB_DIR)/fakeregfile_64x64.lib \
	$(FINAL_GROUP)/views/ede_group_$(1).lib $(HOLD_COMPARE_$(2))/views/ede_compare_$(1).lib

hold_buffer_sessions: $(HOLD_SESSIONS)

$(HOLD_DIR)/%.txt:
	@HOLD_ODB=$(call hold_stage_results,$(call hold_session,1),$(call hold_session,2))/$(call hold_session,2).odb HOLD_OUT=$@.part \
		$(if $(call hold_session,3),HOLD_LIBS="$(strip $(call hold_libs,$(call hold_session,3),$(call hold_session,1)))" \
		HOLD_SDC="constraints/ede_top/common.sdc constraints/ede_top/func.sdc" FLOW_FREE_TEST_PINS=1 \
		PLATFORM_DIR=$(PLATFORM_DIR) $(if $(filter 6_final,$(call hold_session,2)), \
		HOLD_SPEF=$(FINAL_TOP_$(call hold_session,1))/results/6_final.spef)) \
		$(OPENROAD_EXE) -threads 1 -exit scripts/hold_buffers.tcl > $(HOLD_DIR)/$*.log 2>&1 \
		&& mv $@.part $@ || echo "no result for $*, see $(HOLD_DIR)/$*.log"

hold_buffers:
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(NUM_CORES) hold_buffer_sessions
	@$(PYTHON) scripts/hold_buffers.py --dir $(HOLD_DIR) --revisions $(HOLD_REVISIONS) --stages $(HOLD_STAGES) \
		--corners $(HOLD_CORNERS) --surplus-share 0.10 --revision-ratio 1.10 --known scripts/hold_buffers_known.csv > $(HOLD_DIR)/hold_buffers.txt; status=$$?; cat $(HOLD_DIR)/hold_buffers.txt; exit $$status

# Clock trees of both routed tops, sink by sink: where each partition pin and
# each strip's registers sit in the tree, the arrivals at SS and FF, and the
# tree's estimate at the tree stage and at global routing against the routed
# tree at each partition pin. One session a revision and corner for the flat
# dump, one a revision for the places, one a revision and stage for the pins.
DIAG_DIR ?= $(CLOCK_BUILD)/clock_diagnosis
DIAG_REVISIONS ?= base shrunk
DIAG_CORNERS ?= SS FF
DIAG_STAGES ?= 4_cts 5_1_grt 6_final
DIAG_COMPARE_base := compare
DIAG_COMPARE_shrunk := compare_shrunk
DIAG_TOP_base := top
DIAG_TOP_shrunk := top_shrunk

DIAG_TREE_STEMS = $(foreach revision,$(DIAG_REVISIONS),$(foreach corner,$(DIAG_CORNERS),$(DIAG_DIR)/$(revision).tree.$(corner)))
DIAG_PLACE_STEMS = $(foreach revision,$(DIAG_REVISIONS),$(DIAG_DIR)/$(revision).places)
DIAG_PIN_STEMS = $(foreach revision,$(DIAG_REVISIONS),$(foreach stage,$(DIAG_STAGES),$(DIAG_DIR)/$(revision).pins.$(stage)))

.PHONY: clock_diagnosis clock_diagnosis_sessions
clock_diagnosis_sessions: $(addsuffix .status,$(DIAG_TREE_STEMS) $(DIAG_PLACE_STEMS) $(DIAG_PIN_STEMS))

diag_word = $(word $(1),$(subst ., ,$(notdir $*)))

$(DIAG_DIR)/%.status:
	@case $(call diag_word,2) in \
	tree) \
		STA_CORNER=$(call diag_word,3) STA_LIBS_$(call diag_word,3)="$(call corner_libs,$(call diag_word,3)) $(CLOCK_MACRO_LIBS)" \
		STA_NETLISTS="$(strip $(call clock_netlists,$(DIAG_TOP_$(call diag_word,1))))" \
		STA_TOP_SPEF=$(CLOCK_RESULTS_$(DIAG_TOP_$(call diag_word,1)))/6_final.spef \
		STA_PARTITION_SPEFS="$(strip $(call clock_partition_spefs,$(DIAG_TOP_$(call diag_word,1))))" \
		STA_SDC="constraints/ede_top/common.sdc constraints/ede_top/func.sdc" \
		CLOCK_DUMP_PINS=$(DIAG_DIR)/$*.pins.csv \
		$(OPENROAD_EXE) -threads 1 -exit scripts/clock_tree_dump.tcl > $(DIAG_DIR)/$*.log 2>&1; echo $$? > $@ ;; \
	places) \
		CLOCK_ODB=$(CLOCK_RESULTS_$(DIAG_TOP_$(call diag_word,1)))/6_final.odb \
		CLOCK_DUMP_PLACES=$(DIAG_DIR)/$*.csv CLOCK_DUMP_WIRES=$(DIAG_DIR)/$(call diag_word,1).wires.csv \
		$(OPENROAD_EXE) -threads 1 -exit scripts/clock_tree_odb.tcl > $(DIAG_DIR)/$*.log 2>&1; echo $$? > $@ ;; \
	pins) \
		CLOCK_ODB=$(call hold_stage_results,$(call diag_word,1),$(call diag_word,3))/$(call diag_word,3).odb \
		CLOCK_SPEF=$(if $(filter 6_final,$(call diag_word,3)),$(CLOCK_RESULTS_$(DIAG_TOP_$(call diag_word,1)))/6_final.spef) \
		CLOCK_LIBS="$(strip $(call hold_libs,SS,$(call diag_word,1)))" PLATFORM_DIR=$(PLATFORM_DIR) \
		CLOCK_SDC="constraints/ede_top/common.sdc constraints/ede_top/func.sdc" CLOCK_ROWS=$(DIAG_DIR)/$*.csv \
		$(OPENROAD_EXE) -threads 1 -exit scripts/clock_stage_pins.tcl > $(DIAG_DIR)/$*.log 2>&1; echo $$? > $@ ;; \
	esac

clock_diagnosis:
	rm -rf $(DIAG_DIR)
	mkdir -p $(DIAG_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(NUM_CORES) clock_diagnosis_sessions
	@failed=0; for status in $(DIAG_DIR)/*.status; do \
		if [ "$$(cat $$status)" != 0 ]; then echo "FAIL  $$(basename $$status .status), see $${status%.status}.log"; failed=1; fi; \
	done; [ $$failed = 0 ]
	$(PYTHON) scripts/clock_diagnosis.py --dir $(DIAG_DIR) --revisions $(DIAG_REVISIONS) --corners $(DIAG_CORNERS) \
		--stages $(DIAG_STAGES) --group-lib $(FINAL_GROUP)/views/ede_group_SS.lib \
		--compare-lib-base $(FINAL_COMPARE_base)/views/ede_compare_SS.lib \
		--compare-lib-shrunk $(FINAL_COMPARE_shrunk)/views/ede_compare_SS.lib \
		> $(DIAG_DIR)/clock_diagnosis.txt; status=$$?; cat $(DIAG_DIR)/clock_diagnosis.txt; exit $$status
