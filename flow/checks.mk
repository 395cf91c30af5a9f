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

# Known misses of the top bench: cases that still fail on the RTL and are not
# among sign-off's runs (design review MR-1: dumps that reach the compare
# partition together). Each prints MISS while it fails; one that passes is
# reported so that it can join the bench's runs, and a run with no verdict
# fails the target.
BENCH_MISS_DIR = $(abspath $(BUILD_DIR))/bench_misses
BENCH_MISSES := bunched_dumps stuck_dumps
BENCH_MISS_FILES = $(XCHECK_RTL) $(wildcard models/*.sv) $(XCHECK_CELLS) tb/ede_tb_pkg.sv tb/ede_tb.sv

.PHONY: bench_misses
bench_misses:
	mkdir -p $(BENCH_MISS_DIR)
	@for test in $(BENCH_MISSES); do \
		log=$(BENCH_MISS_DIR)/$$test.log; \
		$(call sim_command,ede_tb,$(BENCH_MISS_FILES) +test=$$test) > $$log 2>&1; \
		if grep -q "^BENCH PASS" $$log; then \
			echo "PASSES  $$test: no longer a miss, see $$log"; \
		elif grep -q "^BENCH FAIL" $$log; then \
			echo "MISS  $$test: $$(grep -c 'unexpected lost-record report' $$log) unexpected lost-record reports, $$(grep -c 'histogram update lost' $$log) lost histogram updates, see $$log"; \
		else \
			echo "no verdict from $$test, see $$log"; exit 1; \
		fi; \
	done
