# Project checks outside sign-off, included by the root Makefile

# Four-state reset check
# The bench runs twice: with both resets released together, and with the
# capture reset released 400 ns after the core reset.
BUILD_DIR ?= build
RTL_DIR ?= rtl
XCHECK_DIR = $(abspath $(BUILD_DIR))/xcheck
# The release's RTL is the patched copy of the late change
XCHECK_RTL_DIR = $(RTL_DIR)
XCHECK_RTL = $(XCHECK_RTL_DIR)/ede_pkg.sv $(filter-out %/ede_pkg.sv,$(wildcard $(XCHECK_RTL_DIR)/*.sv))
XCHECK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FILES = $(XCHECK_RTL) $(wildcard models/*.sv) $(XCHECK_CELLS) tests/xcheck/ede_xcheck_tb.sv
XCHECK_CAPTURE_DELAYS := 0 400

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for delay in $(XCHECK_CAPTURE_DELAYS); do \
		log=$(XCHECK_DIR)/capture_delay_$$delay.log; \
		$(call sim_command,ede_xcheck_tb,$(XCHECK_FILES) +capture_delay_ns=$$delay) > $$log 2>&1; \
		status=$$?; \
		grep -E "^(unknown|XCHECK)" $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $$log; then \
			echo "xcheck failed, see $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
