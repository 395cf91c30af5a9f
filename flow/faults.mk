# Planted faults against the channel group's own bench, included by the root Makefile
#
#   make group_faults
#   make group_faults GROUP_FAULTS_JOBS=2

BUILD_DIR ?= build
PYTHON ?= python3
GROUP_FAULTS_DIR = $(abspath $(BUILD_DIR))/group_faults
GROUP_FAULTS_LIST := tests/cases/ede_group_faults.txt
GROUP_FAULTS_JOBS ?= 3

# The clock gate in the RTL instantiates a kit cell, so the build needs the
# kit's model of it.
GROUP_FAULTS_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: group_faults
group_faults:
	$(PYTHON) scripts/group_faults.py --faults $(GROUP_FAULTS_LIST) --design designs/ede_group.json \
		--cell-models $(GROUP_FAULTS_CELLS) --out $(GROUP_FAULTS_DIR) --jobs $(GROUP_FAULTS_JOBS)
	@echo "summary in $(GROUP_FAULTS_DIR)/summary.txt"
