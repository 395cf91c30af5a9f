# Landing checks, run by `make ci` from a clean checkout. Every step writes its
# log under build/ci/ and prints one line, and the first failure ends the run.

CI_DIR = $(abspath $(BUILD_DIR))/ci
CI_LEVEL := ede_group
CI_RESULTS = $(abspath $(BUILD_DIR))/$(CI_LEVEL)/results
CI_CORES ?= $(NUM_CORES)

# One step: its log, its time and its verdict
define ci_step
@start=$$(date +%s); \
if $(MAKE) --no-print-directory $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	echo "PASS  $(1)  $$(($$(date +%s) - start)) s  $$(tail -1 $(CI_DIR)/$(1).log | cut -c1-100)"; \
else \
	tail -40 $(CI_DIR)/$(1).log; \
	echo "FAIL  $(1)  $$(($$(date +%s) - start)) s, see $(CI_DIR)/$(1).log"; \
	exit 1; \
fi
endef

.PHONY: ci ci-signoff ci-layout ci-equiv ci-early ci-floorplan

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	$(call ci_step,signoff,ci-signoff)
	$(call ci_step,layout,ci-layout)
	$(call ci_step,equivalence,ci-equiv)
	$(call ci_step,early,ci-early)
	$(call ci_step,floorplan,ci-floorplan)
	$(call ci_step,xcheck,xcheck)

# Sign-off's checks of the sources, of the top, of the channel group, which
# has a bench of its own, and of the compare partition, whose mutants are
# drawn in its own RTL. A miss that stands in the pending list still ends in
# exit 0.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

ci-signoff:
	signoff run signoff/ede_top.toml -j $(CI_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff
	signoff run signoff/ede_group.toml -j $(CI_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff_group
	signoff run signoff/ede_compare.toml -j $(CI_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff_compare

# The main partition through placement, then the placed database against the
# rules of a landing in each mode
CI_MODES := func shift
CI_LIBS = $(SLOW_LIBS) $(foreach macro,$(MACROS_$(CI_LEVEL)),$(LIB_DIR)/$(macro).lib)

ci-layout:
	$(MAKE) --no-print-directory synth floorplan place LEVEL=$(CI_LEVEL)
	$(MAKE) --no-print-directory $(CI_RESULTS)/3_place.def LEVEL=$(CI_LEVEL)
	for mode in $(CI_MODES); do \
		CI_ODB=$(CI_RESULTS)/3_place.odb CI_SDC=constraints/$(CI_LEVEL)/$$mode.sdc \
		CI_LIBS="$(CI_LIBS)" CI_LOGS="$$(ls $(abspath $(BUILD_DIR))/$(CI_LEVEL)/logs/[123]_*.log)" \
		$(OPENROAD_EXE) -exit flow/common/ci_checks.tcl || exit 1; \
	done

# The placed netlist against the RTL, with the scan flops in their functional
# mode and the scan outputs off both sides
CI_EQUIV_DIR = $(CI_DIR)/equivalence
CI_EQUIV_CLOCKS := clk_core
CI_EQUIV_HELD := scan_en test_mode
CI_EQUIV_REMOVED := scan_out
CI_PHYSICAL_CELLS := TAPCELL* DECAP* FILLER*

ci-equiv:
	rm -rf $(CI_EQUIV_DIR)
	mkdir -p $(CI_EQUIV_DIR)/in
	ODB_IN=$(CI_RESULTS)/3_place.odb NETLIST_OUT=$(CI_EQUIV_DIR)/in/netlist.v \
		NETLIST_REMOVE_PORTS="$(addsuffix *,$(CI_EQUIV_REMOVED))" NETLIST_REMOVE_CELLS="$(CI_PHYSICAL_CELLS)" \
		$(OPENROAD_EXE) -exit flow/common/write_netlist.tcl
	$(call equiv_reference,$(CI_LEVEL),$(CI_EQUIV_DIR)/in/reference.v,$(RTL),$(CI_LIBS),$(CI_EQUIV_REMOVED))
	$(call equiv_command,$(CI_EQUIV_DIR),$(CI_LEVEL),$(CI_LIBS),$(CI_EQUIV_CLOCKS),$(CI_EQUIV_HELD))

# Early sign-off of every level: the partition on its placed DEF, the others
# on their netlists, the top with the partitions as black boxes
ci-early:
	signoff run signoff/$(CI_LEVEL).toml -j $(CI_CORES) --early $(BUILD_DIR)/$(CI_LEVEL)/results/3_place.def \
		--out $(CI_DIR)/early_$(CI_LEVEL)
	$(MAKE) --no-print-directory synth LEVEL=ede_compare
	signoff run signoff/ede_compare.toml -j $(CI_CORES) --early $(BUILD_DIR)/ede_compare/synth/ede_compare.v \
		--out $(CI_DIR)/early_ede_compare
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/ede_top.toml -j $(CI_CORES) --early $(BUILD_DIR)/ede_top/synth/ede_top.v \
		--out $(CI_DIR)/early_ede_top

# Floorplan and scan targets of the placed partition
ci-floorplan:
	$(MAKE) --no-print-directory check_floorplan LEVEL=$(CI_LEVEL)

# The four-state reset check, unless the Makefile has its include already
ifeq ($(filter flow/checks.mk,$(MAKEFILE_LIST)),)
include flow/checks.mk
endif
