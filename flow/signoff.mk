# Every level from its sources to GDS, then the sign-off command and the
# project's own checks, outside CI:
#
#   make signoff                    rebuild, then judge
#   make signoff_checks             judge what build/ holds
#
# Each step writes its log under build/signoff_run/ and prints one line. The
# steps go on after a failure, and the target fails unless every level ends
# on SIGNOFF PASS and every own check passes.

SIGNOFF_RUN_DIR = $(abspath $(BUILD_DIR))/signoff_run
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_PARTITIONS := ede_group ede_compare

# One judged step: its log, its time and its verdict line
define signoff_step
start=$$(date +%s); \
if $(2) > $(SIGNOFF_RUN_DIR)/$(1).log 2>&1 && $(3); then verdict=PASS; else verdict=FAIL; failed="$$failed $(1)"; fi; \
echo "$$verdict  $(1)  $$(($$(date +%s) - start)) s  $$(tail -1 $(SIGNOFF_RUN_DIR)/$(1).log | cut -c1-100)" \
	| tee -a $(SIGNOFF_RUN_DIR)/summary.txt;
endef

signoff_passed = tail -1 $(SIGNOFF_RUN_DIR)/$(1).log | grep -q "^SIGNOFF PASS"

.PHONY: signoff signoff_build signoff_checks

signoff: signoff_build
	$(MAKE) --no-print-directory signoff_checks

# Partitions to GDS and their views, then the top on those views
signoff_build:
	for level in $(SIGNOFF_PARTITIONS); do \
		$(MAKE) --no-print-directory synth floorplan place finish views LEVEL=$$level || exit 1; \
	done
	$(MAKE) --no-print-directory top-finish

# The partitions' runs come first: the top's levels check reads their reports.
signoff_checks:
	@rm -rf $(SIGNOFF_RUN_DIR)
	@mkdir -p $(SIGNOFF_RUN_DIR)
	@failed=""; \
	$(foreach level,$(SIGNOFF_PARTITIONS) ede_top, \
		$(call signoff_step,signoff_$(level),signoff run signoff/$(level).toml -j $(SIGNOFF_CORES) --record,$(call signoff_passed,signoff_$(level)))) \
	$(foreach level,$(SIGNOFF_PARTITIONS), \
		$(call signoff_step,scan_sim_$(level),$(MAKE) --no-print-directory scan_sim LEVEL=$(level),true)) \
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck,true) \
	$(call signoff_step,check_targets,$(MAKE) --no-print-directory check_targets,true) \
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat_timing,true) \
	$(call signoff_step,clock_report,$(MAKE) --no-print-directory clock_report,true) \
	$(call signoff_step,equiv_final,$(MAKE) --no-print-directory equiv_final,true) \
	if [ -n "$$failed" ]; then echo "not signed off:$$failed"; exit 1; fi; \
	echo "signed off: every level SIGNOFF PASS, every own check passed"
