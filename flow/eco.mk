# Late functional change of the compare partitions, made in metal on the
# spare cells of the signed-off base layouts
#
#   make eco-source        the sources with the change, in build/eco/src/
#
# rtl/, tb/ and model/ stay as the base layouts were built from them; the
# change stands as a patch in eco/ that is applied to a copy.

ECO_PATCH := eco/histogram_bins.patch
ECO_SOURCE_DIR = $(abspath $(BUILD_DIR))/eco/src
ECO_SOURCE_STAMP = $(ECO_SOURCE_DIR)/.patched
ECO_SOURCE_FOLDERS := rtl tb model designs
ECO_RTL = $(subst $(RTL_DIR)/,$(ECO_SOURCE_DIR)/rtl/,$(RTL))

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

# The copied design descriptions name the patched files, which sign-off reads
# from the project's root.
$(ECO_SOURCE_STAMP): $(ECO_PATCH) $(foreach folder,$(ECO_SOURCE_FOLDERS),$(wildcard $(folder)/*))
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCE_DIR)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	sed -i -E 's#"(rtl|tb|model)/#"$(BUILD_DIR)/eco/src/\1/#' $(ECO_SOURCE_DIR)/designs/*.json
	touch $@

# The changed compare partition, synthesized again as the base was
ECO_BUILD = $(abspath $(BUILD_DIR))/eco
ECO_NETLIST = $(ECO_BUILD)/ede_compare/synth/ede_compare.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory synth LEVEL=ede_compare BUILD_DIR=$(ECO_BUILD) RTL_DIR=$(ECO_SOURCE_DIR)/rtl
