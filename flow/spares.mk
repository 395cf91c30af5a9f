# Spare cells of every level, put into the finished layout by
# flow/common/spares.tcl. The level's own results stay as they were built;
# the layout with spares goes to its spares/ folder, whose final report and
# GDS come from the flow's last stages.
#
# The pitch sets about 1% of each level's cells aside as spares (specification,
# section Spare cells).

SPARE_TCL := flow/common/spares.tcl
SPARE_PITCH_ede_group := 32
SPARE_PITCH_ede_compare := 30
SPARE_PITCH_ede_compare_shrunk := 30
SPARE_PITCH_ede_top := 72
SPARE_HALO := 2
SPARE_FILL_CELLS := $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
	$(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The stage runs again when its script, its settings, the finished layout
# under it or the files it merges change.
# $(1) level folder, $(2) level and revision, $(3) libraries, $(4) routing
# layers, $(5) the flow's command for the level, $(6) its settings for the
# stage, $(7) the partitions' GDS that the top's GDS takes
define spare_stage
@sum=$$( (cat $(SPARE_TCL); echo $(SPARE_PITCH_$(2)) $(SPARE_HALO); cat $(1)/results/6_final.odb $(7) | sha1sum) | sha1sum | cut -c1-40); \
if [ "$$sum" != "$$(cat $(1)/spares/spares.stamp 2>/dev/null)" ]; then \
	rm -rf $(1)/spares; \
	mkdir -p $(1)/spares/results $(1)/spares/logs $(1)/spares/reports $(1)/spares/final; \
	SPARE_LIBS="$(3)" SPARE_SDC=$(1)/results/6_final.sdc SPARE_LAYERS=$(4) \
		SPARE_PITCH=$(SPARE_PITCH_$(2)) SPARE_HALO=$(SPARE_HALO) FILL_CELLS="$(SPARE_FILL_CELLS)" \
		SPARE_ODB_IN=$(1)/results/6_final.odb SPARE_ODB_OUT=$(1)/spares/results/6_1_fill.odb \
		SPARE_LIST=$(1)/spares/spares.csv SPARE_DRC_REPORT=$(1)/spares/reports/spares_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD_EXE) -threads $(NUM_CORES) -exit $(SPARE_TCL) > $(1)/spares/logs/5_4_spares.log 2>&1 \
		|| { tail -20 $(1)/spares/logs/5_4_spares.log; exit 1; }; \
	grep "^spares:" $(1)/spares/logs/5_4_spares.log; \
	cp $(1)/results/6_final.sdc $(1)/spares/results/6_1_fill.sdc; \
	cp $(1)/results/6_final.sdc $(1)/spares/results/6_final.sdc; \
	$(5) WORK_HOME=$(1)/spares RESULTS_DIR=$(1)/spares/results LOG_DIR=$(1)/spares/logs \
		REPORTS_DIR=$(1)/spares/reports OBJECTS_DIR=$(1)/spares/objects $(6) do-6_report do-gds \
		> $(1)/spares/logs/6_spares_finish.log 2>&1 || { tail -20 $(1)/spares/logs/6_spares_finish.log; exit 1; }; \
	echo $$sum > $(1)/spares/spares.stamp; \
fi
endef

# The spares of every finished layout, by type: placed, used and free, and
# the reach of each type over the rows. Every point of the rows must lie
# within the specification's reach of a spare of each type.
SPARE_TYPES := INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x2 NOR2x1 NOR2x2 NAND3x1 AND2x2 AND2x4 OR2x2 OR2x4 \
	AO21x1 AO21x2 AO22x1 AO22x2 OAI22x1 XOR2x1 XOR2x2 SDFHx1
SPARE_REACH_partition := 42
SPARE_REACH_top := 85
SPARE_LEFS_group = $(foreach macro,$(MACROS_ede_group),$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_LEFS_compare = $(foreach macro,$(MACROS_ede_compare),$(PLATFORM_DIR)/lef/$(macro).lef)
SPARE_LEFS_top = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(FINAL_GROUP)/views/ede_group.lef
SPARE_REPORT_DIR = $(abspath $(BUILD_DIR))/spare_report/$(LAYOUT_SET)

# $(1) name, $(2) finished layout folder, $(3) LEFs of its blocks, $(4) reach
spare_report_step = $(PYTHON) scripts/spare_report.py --def $(2)/results/6_final.def $(addprefix --lef ,$(3)) \
	--types $(subst $(space),$(comma),$(SPARE_TYPES)) --halo $(SPARE_HALO) --level $(1) \
	--reach $(4) > $(SPARE_REPORT_DIR)/$(1).txt || failed="$$failed $(1)";

space := $(subst ,, )
comma := ,

.PHONY: spare_report
spare_report:
	@rm -rf $(SPARE_REPORT_DIR)
	@mkdir -p $(SPARE_REPORT_DIR)
	@failed=""; \
	$(call spare_report_step,ede_group,$(FINAL_GROUP),$(SPARE_LEFS_group),$(SPARE_REACH_partition)) \
	$(call spare_report_step,ede_compare,$(FINAL_COMPARE_base),$(SPARE_LEFS_compare),$(SPARE_REACH_partition)) \
	$(call spare_report_step,ede_compare_shrunk,$(FINAL_COMPARE_shrunk),$(SPARE_LEFS_compare),$(SPARE_REACH_partition)) \
	$(call spare_report_step,ede_top,$(FINAL_TOP_base),$(SPARE_LEFS_top) $(FINAL_COMPARE_base)/views/ede_compare.lef,$(SPARE_REACH_top)) \
	$(call spare_report_step,ede_top_shrunk,$(FINAL_TOP_shrunk),$(SPARE_LEFS_top) $(FINAL_COMPARE_shrunk)/views/ede_compare.lef,$(SPARE_REACH_top)) \
	cat $(SPARE_REPORT_DIR)/*.txt; \
	if [ -n "$$failed" ]; then echo "spare report failed:$$failed"; exit 1; fi
