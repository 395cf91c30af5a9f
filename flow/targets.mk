# Block targets that sign-off does not measure, on the top's latest layout
#
#   make check_targets
#   make check_targets TARGETS_TOP_DEF=path/to/5_1_grt.def
#
# The partitions' final DEF is taken where it exists, else their placed one.

TARGETS_TOP_STAGES := 3_place 5_1_grt 5_route 6_final
TARGETS_PARTITION_STAGES := 3_place 6_final
targets_def = $(or $(lastword $(wildcard $(foreach stage,$(2),$(1)/$(stage).def))),$(1)/$(firstword $(2)).def)

TARGETS_TOP_DEF ?= $(call targets_def,$(FINAL_TOP_base)/results,$(TARGETS_TOP_STAGES))
TARGETS_GROUP_DEF ?= $(call targets_def,$(FINAL_GROUP)/results,$(TARGETS_PARTITION_STAGES))
TARGETS_COMPARE_DEF ?= $(call targets_def,$(FINAL_COMPARE_base)/results,$(TARGETS_PARTITION_STAGES))

.PHONY: check_targets
check_targets:
	$(PYTHON) scripts/check_targets.py --top $(TARGETS_TOP_DEF) --group $(TARGETS_GROUP_DEF) \
		--compare $(TARGETS_COMPARE_DEF) --plan $(PARTITIONS)
