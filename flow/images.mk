# Layout pictures for the documents, drawn from each level's final GDS and DEF.
# The root Makefile gives BUILD_DIR, PLATFORM_DIR, TECH_LEF, CELL_LEFS, PYTHON
# and the macro lists of the partitions.

IMAGES_DIR ?= doc/images
IMAGE_BUILD = $(abspath $(BUILD_DIR))
IMAGE_MACRO_LEFS = $(foreach macro,$(sort $(MACROS_ede_group) $(MACROS_ede_compare) fakeregfile_64x64), \
	$(PLATFORM_DIR)/lef/$(macro).lef)
IMAGE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(IMAGE_MACRO_LEFS)

# $(1) results folder, $(2) picture, $(3) partition abstracts, $(4) options
layout_image = $(PYTHON) scripts/layout_image.py --gds $(1)/6_final.gds --def $(1)/6_final.def \
	$(addprefix --lef ,$(IMAGE_LEFS) $(3)) --out $(2) $(4)

# The top: its own cells dotted over its wires, since they are sparse there
IMAGE_TOP_OPTIONS = --metals 2,3,4,5,6,7 --supply-metals 7 --cells-over-wires \
	--label 'ede_group=G{index}' --label 'ede_compare=compare' --label 'fakeregfile_64x64=FIFO'
image_top_abstracts = $(FINAL_GROUP)/views/ede_group.lef $(1)/views/ede_compare.lef

# The partitions: thin wires over the cells, so that the logic shows through
IMAGE_PARTITION_OPTIONS = --size 1000 --metals 3,4,5,6 --supply-metals 5,6 --wire-width 0.25 \
	--label 'fakeram_256x128=replay buffer {index}' --label 'fakeram7_128x64=H table' \
	--label 'fakeram7_64x256=parity' --label 'fakeram7_256x32=histogram {index}' \
	--label 'fakeram_256x64=fail log {index}'

.PHONY: images
images:
	mkdir -p $(IMAGES_DIR)
	$(call layout_image,$(FINAL_TOP_base)/results,$(IMAGES_DIR)/ede_top_routed.png, \
		$(call image_top_abstracts,$(FINAL_COMPARE_base)),--size 1600 $(IMAGE_TOP_OPTIONS))
	$(call layout_image,$(FINAL_TOP_base)/results,$(IMAGES_DIR)/ede_top_routed_detail.png, \
		$(call image_top_abstracts,$(FINAL_COMPARE_base)),--size 4000 --label-size 48 --legend-size 28 $(IMAGE_TOP_OPTIONS))
	$(call layout_image,$(FINAL_TOP_shrunk)/results,$(IMAGES_DIR)/ede_top_shrunk_routed.png, \
		$(call image_top_abstracts,$(FINAL_COMPARE_shrunk)),--size 1600 $(IMAGE_TOP_OPTIONS))
	$(call layout_image,$(FINAL_GROUP)/results,$(IMAGES_DIR)/ede_group_routed.png,,$(IMAGE_PARTITION_OPTIONS))
	$(call layout_image,$(FINAL_COMPARE_base)/results,$(IMAGES_DIR)/ede_compare_routed.png,,$(IMAGE_PARTITION_OPTIONS))
	$(call layout_image,$(FINAL_COMPARE_shrunk)/results,$(IMAGES_DIR)/ede_compare_shrunk_routed.png,, \
		$(IMAGE_PARTITION_OPTIONS))
