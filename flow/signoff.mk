# Every level of both revisions from its sources to GDS, then the sign-off
# command and the project's own checks, outside CI:
#
#   make signoff                    rebuild, then judge the release
#   make signoff_checks             judge what build/ holds
#   make signoff_configs, own_checks  either half of it
#
# Each step writes its log under build/signoff_run/ and prints one line. The
# steps go on after a failure, and the target fails unless every level ends
# on SIGNOFF PASS and every own check passes.

SIGNOFF_RUN_DIR = $(abspath $(BUILD_DIR))/signoff_run
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_PARTITIONS := ede_group ede_compare
SIGNOFF_PARTITION_CONFIGS := ede_group ede_compare ede_compare_shrunk
SIGNOFF_TOP_CONFIGS := ede_top ede_top_shrunk
SIGNOFF_LATE_CHANGE := ede_compare_late_change ede_top_late_change
SHRUNK_BUILD = $(abspath $(BUILD_DIR))

# One judged step: its log, its time and its verdict line
define signoff_step
start=$$(date +%s); \
if $(2) > $(SIGNOFF_RUN_DIR)/$(1).log 2>&1 && $(3); then verdict=PASS; else verdict=FAIL; failed="$$failed $(1)"; fi; \
echo "$$verdict  $(1)  $$(($$(date +%s) - start)) s  $$(tail -1 $(SIGNOFF_RUN_DIR)/$(1).log | cut -c1-100)" \
	| tee -a $(SIGNOFF_RUN_DIR)/summary.txt;
endef

signoff_passed = tail -1 $(SIGNOFF_RUN_DIR)/$(1).log | grep -q "^SIGNOFF PASS"

# The sign-off runs of one kind go side by side, each with its share of the
# cores; the summary decides, since a background step's verdict stays in its
# own shell.
define signoff_batch
$(foreach config,$(1), \
	( $(call signoff_step,signoff_$(config),signoff run signoff/$(config).toml -j $(2) --record,$(call signoff_passed,signoff_$(config))) ) & ) \
wait;
endef

# The late change's own frozen check runs alone, so its verdict is PARTIAL
# and the check's own line decides.
frozen_passed = grep -q "^PASS  frozen" $(SIGNOFF_RUN_DIR)/$(1).log

# The shrunk revision's own checks take its compare partition and top
SHRUNK_STA = STA_DIR=$(SHRUNK_BUILD)/sta_shrunk STA_TOP_RESULTS=$(FINAL_TOP_shrunk)/results \
	STA_COMPARE_RESULTS=$(FINAL_COMPARE_shrunk)/results
SHRUNK_EQUIV = EQUIV_FINAL_DIR=$(SHRUNK_BUILD)/equiv_shrunk EQUIV_LEVELS="ede_compare ede_top" \
	EQUIV_ODB_ede_compare=$(FINAL_COMPARE_shrunk)/results/6_final.odb \
	EQUIV_ODB_ede_top=$(FINAL_TOP_shrunk)/results/6_final.odb
SHRUNK_TARGETS = TARGETS_TOP_DEF=$(FINAL_TOP_shrunk)/results/6_final.def \
	TARGETS_COMPARE_DEF=$(FINAL_COMPARE_shrunk)/results/6_final.def PARTITIONS=flow/partitions_shrunk.json

.PHONY: signoff signoff_build signoff_checks signoff_configs own_checks

signoff: signoff_build
	$(MAKE) --no-print-directory signoff_checks

# Partitions to GDS and their views, then the top on those views; the shrunk
# revision redoes the compare partition and the top from the same netlists.
# Spare cells go into every finished layout, and the tops' GDS takes the
# partitions' with theirs. The hand-off views of both revisions come last.
signoff_build:
	for level in $(SIGNOFF_PARTITIONS); do \
		$(MAKE) --no-print-directory synth floorplan place finish views check_floorplan spares LEVEL=$$level || exit 1; \
	done
	$(MAKE) --no-print-directory top-finish top-def top-spares
	$(MAKE) --no-print-directory floorplan place finish views spares LEVEL=ede_compare REVISION=shrunk
	$(MAKE) --no-print-directory top-finish top-def top-spares TOP_REVISION=shrunk
	$(MAKE) --no-print-directory handoff

# The partitions' runs come first: a top's levels check reads their reports.
# Scan chains are flushed on the finished netlists.
signoff_checks:
	@rm -rf $(SIGNOFF_RUN_DIR)
	@mkdir -p $(SIGNOFF_RUN_DIR)
	@$(MAKE) --no-print-directory signoff_configs own_checks -k; \
	failed=$$(grep -h '^FAIL' $(SIGNOFF_RUN_DIR)/summary.txt | awk '{print $$2}' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "not signed off: $$failed"; exit 1; fi; \
	echo "signed off: every level of both revisions SIGNOFF PASS, every own check passed"

# The sign-off command on every configuration, partitions side by side and
# then the tops, and the late change's frozen checks
SIGNOFF_PARTITION_CORES ?= 4
SIGNOFF_TOP_CORES ?= 7

signoff_configs:
	@mkdir -p $(SIGNOFF_RUN_DIR)
	@failed=""; \
	$(call signoff_batch,$(SIGNOFF_PARTITION_CONFIGS),$(SIGNOFF_PARTITION_CORES)) \
	$(call signoff_batch,$(SIGNOFF_TOP_CONFIGS),$(SIGNOFF_TOP_CORES)) \
	$(foreach config,$(SIGNOFF_LATE_CHANGE), \
		$(call signoff_step,frozen_$(config),signoff run signoff/$(config).toml --only frozen -j $(SIGNOFF_CORES),$(call frozen_passed,frozen_$(config)))) \
	! grep -q "^FAIL  \(signoff\|frozen\)_" $(SIGNOFF_RUN_DIR)/summary.txt

# The project's own checks
own_checks:
	@mkdir -p $(SIGNOFF_RUN_DIR)
	@failed=""; \
	$(foreach level,$(SIGNOFF_PARTITIONS), \
		$(call signoff_step,floorplan_$(level),$(MAKE) --no-print-directory check_floorplan LEVEL=$(level),true)) \
	$(call signoff_step,floorplan_ede_compare_shrunk,$(MAKE) --no-print-directory check_floorplan LEVEL=ede_compare REVISION=shrunk,true) \
	$(call signoff_step,scan_sim_ede_group,$(MAKE) --no-print-directory scan_sim LEVEL=ede_group $(call scan_final,$(FINAL_GROUP)),true) \
	$(call signoff_step,scan_sim_ede_compare,$(MAKE) --no-print-directory scan_sim LEVEL=ede_compare $(call scan_final,$(FINAL_COMPARE_base)),true) \
	$(call signoff_step,scan_sim_ede_compare_shrunk,$(MAKE) --no-print-directory scan_sim LEVEL=ede_compare REVISION=shrunk $(call scan_final,$(FINAL_COMPARE_shrunk)),true) \
	$(call signoff_step,scan_sim_ede_top,$(MAKE) --no-print-directory scan_sim LEVEL=ede_top $(call scan_final_top,$(FINAL_TOP_base),$(FINAL_COMPARE_base)),true) \
	$(call signoff_step,scan_sim_ede_top_shrunk,$(MAKE) --no-print-directory scan_sim LEVEL=ede_top TOP_REVISION=shrunk $(call scan_final_top,$(FINAL_TOP_shrunk),$(FINAL_COMPARE_shrunk)),true) \
	$(call signoff_step,spare_report,$(MAKE) --no-print-directory spare_report,true) \
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck,true) \
	$(call signoff_step,check_targets,$(MAKE) --no-print-directory check_targets,true) \
	$(call signoff_step,check_targets_shrunk,$(MAKE) --no-print-directory check_targets $(SHRUNK_TARGETS),true) \
	$(call signoff_step,top_pins,$(MAKE) --no-print-directory top-pins,true) \
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat_timing,true) \
	$(call signoff_step,flat_timing_shrunk,$(MAKE) --no-print-directory flat_timing $(SHRUNK_STA),true) \
	$(call signoff_step,clock_report,$(MAKE) --no-print-directory clock_report,true) \
	$(call signoff_step,clock_report_shrunk,$(MAKE) --no-print-directory clock_report $(SHRUNK_STA),true) \
	$(call signoff_step,model_correlation,$(MAKE) --no-print-directory model_correlation,true) \
	$(call signoff_step,clock_slew,$(MAKE) --no-print-directory clock_slew,true) \
	$(call signoff_step,handoff_correlation,$(MAKE) --no-print-directory handoff_correlation,true) \
	$(call signoff_step,exit_checks,$(MAKE) --no-print-directory exit_checks,true) \
	$(call signoff_step,hold_buffers,$(MAKE) --no-print-directory hold_buffers,true) \
	$(call signoff_step,equiv_final,$(MAKE) --no-print-directory equiv_final,true) \
	$(call signoff_step,equiv_final_shrunk,$(MAKE) --no-print-directory equiv_final $(SHRUNK_EQUIV),true) \
	test -z "$$failed"

scan_final = SCAN_DESIGN=$(1)/results/6_final.odb SCAN_DIR=$(1)/scan

# A top's chains run through the finished partitions of the same set
scan_final_top = $(call scan_final,$(1)) SCAN_GROUP_DESIGN=$(FINAL_GROUP)/results/6_final.odb \
	SCAN_COMPARE_DESIGN=$(2)/results/6_final.odb
