# Flat timing of the top and clock-tree report of every routed level: make flat_timing, make clock_report

STA_DIR ?= $(abspath $(BUILD_DIR))/sta
STA_TOP_RESULTS ?= $(FINAL_TOP_base)/results
STA_GROUP_RESULTS ?= $(FINAL_GROUP)/results
STA_COMPARE_RESULTS ?= $(FINAL_COMPARE_base)/results
STA_MODES := func shift
STA_CORNERS := SS FF
STA_LEVELS := ede_group ede_compare ede_top

# Libraries of a corner, with the macros of every level. The macros have one
# typical view, which both corners take.
STA_MACRO_LIBS = $(foreach macro,$(MACROS_ede_group) $(MACROS_ede_compare) fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

# Netlists, parasitics and constraints of each level. At the top every
# partition copy takes its level's netlist and SPEF, under its own path.
STA_RESULTS_ede_group = $(STA_GROUP_RESULTS)
STA_RESULTS_ede_compare = $(STA_COMPARE_RESULTS)
STA_RESULTS_ede_top = $(STA_TOP_RESULTS)
STA_NETLISTS_ede_group = $(STA_GROUP_RESULTS)/6_final.v
STA_NETLISTS_ede_compare = $(STA_COMPARE_RESULTS)/6_final.v
STA_NETLISTS_ede_top = $(STA_GROUP_RESULTS)/6_final.v $(STA_COMPARE_RESULTS)/6_final.v $(STA_TOP_RESULTS)/6_final.v
STA_PARTITION_SPEFS ?= $(foreach copy,0 1 2 3,g_group[$(copy)].u_group $(STA_GROUP_RESULTS)/6_final.spef) \
	u_compare $(STA_COMPARE_RESULTS)/6_final.spef
STA_CONSTRAINTS_ede_group ?= constraints/ede_group
STA_CONSTRAINTS_ede_compare ?= constraints/ede_compare
STA_CONSTRAINTS_ede_top ?= constraints/ede_top

# A partition's mode file reads its common file itself; the top's does not.
sta_sdc = $(if $(filter ede_top,$(1)),$(STA_CONSTRAINTS_ede_top)/common.sdc) $(STA_CONSTRAINTS_$(1))/$(2).sdc

# One session: $(1) level, $(2) mode, $(3) corner, $(4) script, $(5) output stem.
# Each runs on one thread, four at a time.
define sta_session
( STA_LEVEL=$(1) STA_MODE=$(2) STA_CORNER=$(3) STA_LIBS_$(3)="$(call corner_libs,$(3)) $(STA_MACRO_LIBS)" \
	STA_NETLISTS="$(STA_NETLISTS_$(1))" STA_TOP_SPEF=$(STA_RESULTS_$(1))/6_final.spef \
	STA_PARTITION_SPEFS="$(if $(filter ede_top,$(1)),$(STA_PARTITION_SPEFS))" STA_SDC="$(call sta_sdc,$(1),$(2))" \
	STA_ROW=$(5).row STA_ROWS=$(5).rows \
	$(OPENROAD_EXE) -threads 1 -exit $(4) > $(5).log 2>&1; echo $$? > $(5).status ) &
endef

.PHONY: flat_timing clock_report

# Flat timing, one session a mode and corner
FLAT_HEADER := mode corner setup_worst setup_tns hold_worst hold_tns across_setup across_hold unannotated dangling unlinked unconstrained seconds status

flat_timing:
	mkdir -p $(STA_DIR)
	rm -f $(STA_DIR)/flat_*
	@echo "flat timing of $(STA_TOP_RESULTS), logs in $(STA_DIR)"
	@$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS), \
		$(call sta_session,ede_top,$(mode),$(corner),scripts/flat_timing.tcl,$(STA_DIR)/flat_$(mode)_$(corner)))) wait
	@{ echo "Flat timing of ede_top with the partitions' routed netlists, slacks in ps"; \
		echo "top: $(STA_TOP_RESULTS)"; \
		echo "group: $(STA_GROUP_RESULTS)"; \
		echo "compare: $(STA_COMPARE_RESULTS)"; \
		echo; \
		printf "%-6s %-6s %11s %11s %11s %11s %12s %12s %11s %8s %8s %13s %7s  %s\n" $(FLAT_HEADER); \
		for session in $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(mode)_$(corner))); do \
			if [ -s $(STA_DIR)/flat_$$session.row ]; then \
				read mode corner values < $(STA_DIR)/flat_$$session.row; \
				printf "%-6s %-6s %11s %11s %11s %11s %12s %12s %11s %8s %8s %13s %7s  %s\n" $$mode $$corner $$values; \
			else \
				echo "$$session no result, see flat_$$session.log"; \
			fi; \
		done; \
		echo; \
		echo "across: worst slack of the paths through a partition copy's pins"; \
		echo "dangling: outputs that drive nothing and have no net in the SPEF"; \
		echo; \
		grep -H '^failed\|^Error' $(STA_DIR)/flat_*.log | sed 's|^$(STA_DIR)/flat_||; s|\.log:| |'; \
	} > $(STA_DIR)/flat_timing.txt
	@cat $(STA_DIR)/flat_timing.txt
	@failed=0; \
	for session in $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(mode)_$(corner))); do \
		if [ "$$(cat $(STA_DIR)/flat_$$session.status)" = 0 ] && grep -q ' PASS$$' $(STA_DIR)/flat_$$session.row; then \
			echo "PASS  flat timing $$session"; \
		else \
			grep -h '^failed\|^Error' $(STA_DIR)/flat_$$session.log; \
			echo "FAIL  flat timing $$session, see $(STA_DIR)/flat_$$session.log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Clock trees, one session a level, mode and corner
STA_CLOCK_STEMS = $(foreach level,$(STA_LEVELS),$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS), \
	$(STA_DIR)/clock_$(level)_$(mode)_$(corner))))

# Targets of the top's clock plan (specification, section Clock plan)
clock_report: export CLOCK_SKEW_TARGET := 60
clock_report: export CLOCK_INSERTION_RANGE := 400 500
clock_report: export CLOCK_PORT_WINDOW := 30
clock_report:
	mkdir -p $(STA_DIR)
	rm -f $(STA_DIR)/clock_*
	@echo "clock trees of $(STA_LEVELS), logs in $(STA_DIR)"
	@$(foreach level,$(STA_LEVELS),$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS), \
		$(call sta_session,$(level),$(mode),$(corner),scripts/clock_report.tcl,$(STA_DIR)/clock_$(level)_$(mode)_$(corner)))) wait;)
	@{ echo "Clock trees of the routed levels, times in ps"; \
		echo; \
		echo "Insertion delay: arrival at register and macro clock pins, midway between early and late"; \
		echo "Skew: latest less earliest arrival over all sinks of the clock"; \
		echo; \
		printf "%-11s %-6s %-6s %-8s %-9s %6s %8s %8s %8s %8s\n" level mode corner clock sinks count min mean max skew; \
		for stem in $(STA_CLOCK_STEMS); do \
			[ -f $$stem.rows ] && sed -n 's/^insertion //p' $$stem.rows || echo "$$(basename $$stem) no result"; \
		done; \
		echo; \
		echo "Targets of the top's clock plan"; \
		cat $(STA_DIR)/clock_ede_top_*.rows 2>/dev/null | sed -n 's/^target //p'; \
		echo; \
		cat $(STA_DIR)/clock_*.rows 2>/dev/null | grep '^failed' || true; \
	} > $(STA_DIR)/clock_report.txt
	@cat $(STA_DIR)/clock_report.txt
	@failed=0; \
	for stem in $(STA_CLOCK_STEMS); do \
		if [ "$$(cat $$stem.status)" = 0 ] && grep -q '^insertion' $$stem.rows 2>/dev/null && ! grep -q '^failed' $$stem.rows; then \
			echo "PASS  clock report $$(basename $$stem)"; \
		else \
			grep -h '^failed\|^Error' $$stem.log; \
			echo "FAIL  clock report $$(basename $$stem), see $$stem.log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
