# Scan shift simulation of a level, included by the root Makefile
#
#   make scan_sim LEVEL=ede_group
#   make scan_sim LEVEL=ede_group SCAN_DESIGN=path/to/5_route.odb
#   make scan_sim LEVEL=ede_top [TOP_REVISION=shrunk]
#
# The chain list comes from the level's latest database (or the DEF or
# database given), and the bench shifts through every chain of the netlist
# written beside it, or of SCAN_SIM_NETLIST where that is given. The top's
# chains run from its pins through the partitions, which go in as their own
# netlists and chain lists, written from SCAN_GROUP_DESIGN and
# SCAN_COMPARE_DESIGN into folders of SCAN_DIR.

SCAN_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final
scan_latest = $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(1)/$(stage).odb)))

ifeq ($(LEVEL),ede_top)
SCAN_DESIGN ?= $(call scan_latest,$(TOP_RESULTS))
SCAN_DIR = $(TOP_BUILD)/scan
SCAN_GROUP_DESIGN ?= $(call scan_latest,$(abspath $(BUILD_DIR))/ede_group/results)
SCAN_COMPARE_DESIGN ?= $(call scan_latest,$(TOP_COMPARE_BUILD)/results)
SCAN_PARTITIONS := ede_group ede_compare
SCAN_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_VIEW_LEFS)
else
SCAN_DESIGN ?= $(call scan_latest,$(RESULTS))
SCAN_DIR = $(LEVEL_DIR)/scan
SCAN_PARTITIONS :=
SCAN_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
endif

SCAN_NETLIST = $(SCAN_DIR)/$(LEVEL).v
SCAN_CHAIN_LIST = $(SCAN_DIR)/chains.txt
SCAN_SIM_NETLIST ?= $(SCAN_NETLIST)
SCAN_PARTITION_NETLISTS = $(foreach partition,$(SCAN_PARTITIONS),$(SCAN_DIR)/$(partition)/$(partition).v)
SCAN_PARTITION_CHAINS = $(foreach partition,$(SCAN_PARTITIONS),$(partition)=$(SCAN_DIR)/$(partition)/chains.txt)
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
scan_partition_lefs = $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)

# Netlist and chain list of one level
# $(1) database or DEF, $(2) folder, $(3) level, $(4) LEFs, $(5) chain lists
# of its partitions
define scan_trace
test -n "$(1)" || (echo "$(3) has no placed database yet"; exit 1)
mkdir -p $(2)
SCAN_DESIGN=$(abspath $(1)) SCAN_LEFS="$(4)" SCAN_NETLIST=$(2)/$(3).v SCAN_CHAINS=$(2)/chains.txt \
	SCAN_PARTITION_CHAINS="$(5)" $(OPENROAD_EXE) -exit scripts/scan_chains.tcl > $(2)/chains.log 2>&1 \
	|| (tail -20 $(2)/chains.log; exit 1)
grep "^scan" $(2)/chains.log
endef

.PHONY: scan_chains scan_sim

scan_chains:
ifeq ($(LEVEL),ede_top)
	$(call scan_trace,$(SCAN_GROUP_DESIGN),$(SCAN_DIR)/ede_group,ede_group,$(call scan_partition_lefs,ede_group))
	$(call scan_trace,$(SCAN_COMPARE_DESIGN),$(SCAN_DIR)/ede_compare,ede_compare,$(call scan_partition_lefs,ede_compare))
endif
	$(call scan_trace,$(SCAN_DESIGN),$(SCAN_DIR),$(LEVEL),$(SCAN_LEFS),$(SCAN_PARTITION_CHAINS))

# The kit's cell models with their timing left out, and the macros' own
# models. The bench prints one line a chain and ends on SCAN PASS or SCAN FAIL.
scan_sim: scan_chains
	$(PYTHON) tests/scan/scan_bench.py --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		$(addprefix --partition ,$(SCAN_PARTITION_NETLISTS)) --cell-models $(SCAN_CELL_MODELS) --out $(SCAN_DIR)/bench
	@start=$$(date +%s%N); \
	$(call scan_sim_command,ede_scan_tb,-I $(SCAN_DIR)/bench $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) \
		$(SCAN_DIR)/bench/scan_cells.v $(wildcard models/*.sv) $(SCAN_PARTITION_NETLISTS) $(SCAN_SIM_NETLIST) \
		tests/scan/ede_scan_tb.sv) > $(SCAN_DIR)/scan_sim.log 2>&1; \
	status=$$?; \
	grep -E "^(chain|scan:|SCAN)" $(SCAN_DIR)/scan_sim.log; \
	echo "scan_sim: $(LEVEL) in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(SCAN_DIR)/scan_sim.log; then \
		echo "scan shift simulation failed, see $(SCAN_DIR)/scan_sim.log"; \
		exit 1; \
	fi
