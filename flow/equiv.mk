# Equivalence of each level's final routed netlist with its RTL
#
#   make equiv_final                     every level, one verdict line each
#   make equiv_final_ede_top             one level
#   make equiv_final EQUIV_ODB_ede_top=path/to/6_final.odb
#
# Scan flops sit in their functional mode (scan_en and test_mode at 0), the
# scan outputs are taken off both sides, and the physical cells off the
# netlist. At the top the partitions are black boxes, compared at their pins.

EQUIV_FINAL_DIR = $(abspath $(BUILD_DIR))/equiv
EQUIV_LEVELS := ede_group ede_compare ede_top
EQUIV_HELD := scan_en test_mode
EQUIV_REMOVED := scan_out
EQUIV_PHYSICAL_CELLS := TAPCELL* DECAP* FILLER*

# Levels
EQUIV_ODB_ede_group ?= $(FINAL_GROUP)/results/6_final.odb
EQUIV_ODB_ede_compare ?= $(FINAL_COMPARE_base)/results/6_final.odb
EQUIV_ODB_ede_top ?= $(FINAL_TOP_base)/results/6_final.odb

# The release's compare partition carries the change, whose RTL is the
# patched copy
EQUIV_RTL_ede_group = $(RTL)
EQUIV_RTL_ede_compare = $(RTL)
EQUIV_RTL_ede_top = $(RTL)

EQUIV_CLOCKS_ede_group := clk_core
EQUIV_CLOCKS_ede_compare := clk_core
EQUIV_CLOCKS_ede_top := clk_core clk_cap

EQUIV_BOXES_ede_top := ede_group ede_compare

EQUIV_LIBS_ede_group = $(SLOW_LIBS) $(foreach macro,$(MACROS_ede_group),$(LIB_DIR)/$(macro).lib)
EQUIV_LIBS_ede_compare = $(SLOW_LIBS) $(foreach macro,$(MACROS_ede_compare),$(LIB_DIR)/$(macro).lib)
EQUIV_LIBS_ede_top = $(SLOW_LIBS) $(LIB_DIR)/fakeregfile_64x64.lib

.PHONY: equiv_final $(addprefix equiv_final_,$(EQUIV_LEVELS)) $(addprefix equiv_run_,$(EQUIV_LEVELS))

# Every level runs to its verdict before any failure ends the call, so that
# one failure does not hide the others. Only a clean exit of every step
# passes.
equiv_final: $(addprefix equiv_run_,$(EQUIV_LEVELS))
	@passed=0; \
	for level in $(EQUIV_LEVELS); do \
		grep -q '^PASS' $(EQUIV_FINAL_DIR)/$$level/verdict.txt && passed=$$((passed + 1)); \
	done; \
	echo "equivalence: $$passed of $(words $(EQUIV_LEVELS)) levels pass"; \
	test $$passed -eq $(words $(EQUIV_LEVELS))

$(addprefix equiv_final_,$(EQUIV_LEVELS)): equiv_final_%: equiv_run_%
	@grep -q '^PASS' $(EQUIV_FINAL_DIR)/$*/verdict.txt

$(addprefix equiv_run_,$(EQUIV_LEVELS)): equiv_run_%:
	@rm -rf $(EQUIV_FINAL_DIR)/$*
	@mkdir -p $(EQUIV_FINAL_DIR)/$*/in
	@start=$$(date +%s); \
	( \
		set -e; \
		test -f $(EQUIV_ODB_$*) || (echo "no final database $(EQUIV_ODB_$*)"; exit 1); \
		ODB_IN=$(EQUIV_ODB_$*) NETLIST_OUT=$(EQUIV_FINAL_DIR)/$*/in/netlist.v \
			NETLIST_REMOVE_PORTS="$(addsuffix *,$(EQUIV_REMOVED))" NETLIST_REMOVE_CELLS="$(EQUIV_PHYSICAL_CELLS)" \
			$(OPENROAD_EXE) -exit flow/common/write_netlist.tcl; \
		$(call equiv_reference,$*,$(EQUIV_FINAL_DIR)/$*/in/reference.v,$(EQUIV_RTL_$*),$(EQUIV_LIBS_$*),$(EQUIV_REMOVED),$(EQUIV_BOXES_$*)); \
		$(call equiv_command,$(EQUIV_FINAL_DIR)/$*,$*,$(EQUIV_LIBS_$*),$(EQUIV_CLOCKS_$*),$(EQUIV_HELD)) \
	) > $(EQUIV_FINAL_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict  $*  $$seconds s  exit $$status  $(EQUIV_ODB_$*)" | tee $(EQUIV_FINAL_DIR)/$*/verdict.txt
