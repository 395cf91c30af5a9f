# Scan shift simulation of a level, included by the root Makefile
#
#   make scan_sim LEVEL=ede_group
#   make scan_sim LEVEL=ede_group SCAN_DESIGN=path/to/5_route.odb
#
# The chain list comes from the level's latest database (or the DEF or
# database given), and the bench shifts through every chain of the netlist
# written beside it, or of SCAN_SIM_NETLIST where that is given.

SCAN_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final
SCAN_DESIGN ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(RESULTS)/$(stage).odb)))
SCAN_DIR = $(LEVEL_DIR)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(LEVEL).v
SCAN_CHAIN_LIST = $(SCAN_DIR)/chains.txt
SCAN_SIM_NETLIST ?= $(SCAN_NETLIST)
SCAN_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: scan_chains scan_sim

scan_chains:
	test -n "$(SCAN_DESIGN)" || (echo "$(LEVEL) has no placed database yet"; exit 1)
	mkdir -p $(SCAN_DIR)
	SCAN_DESIGN=$(abspath $(SCAN_DESIGN)) SCAN_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAIN_LIST) \
		$(OPENROAD_EXE) -exit scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
		|| (tail -20 $(SCAN_DIR)/chains.log; exit 1)
	tail -1 $(SCAN_DIR)/chains.log

# The kit's cell models with their timing left out, and the macros' own
# models. The bench prints one line a chain and ends on SCAN PASS or SCAN FAIL.
scan_sim: scan_chains
	$(PYTHON) tests/scan/scan_bench.py --netlist $(SCAN_SIM_NETLIST) --chains $(SCAN_CHAIN_LIST) \
		--cell-models $(SCAN_CELL_MODELS) --out $(SCAN_DIR)/bench
	@start=$$(date +%s%N); \
	$(call scan_sim_command,ede_scan_tb,-I $(SCAN_DIR)/bench $(wildcard $(SCAN_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) \
		$(SCAN_DIR)/bench/scan_cells.v $(wildcard models/*.sv) $(SCAN_SIM_NETLIST) tests/scan/ede_scan_tb.sv) \
		> $(SCAN_DIR)/scan_sim.log 2>&1; \
	status=$$?; \
	grep -E "^(chain|scan:|SCAN)" $(SCAN_DIR)/scan_sim.log; \
	echo "scan_sim: $(LEVEL) in $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(SCAN_DIR)/scan_sim.log; then \
		echo "scan shift simulation failed, see $(SCAN_DIR)/scan_sim.log"; \
		exit 1; \
	fi
