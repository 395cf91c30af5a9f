# Tools of the flow and their options. Nothing outside this folder names them.

SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)
VIEWER_EXE ?= $(shell command -v openroad)

NUM_CORES ?= 4

# Synthesis
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= 2
SYNTH_KEEP_MIN_SIZE ?= 2000

# The clock gates are instantiated in the RTL and synthesis infers none, so
# ICG stays off its list of barred cells.
synth_command = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(5) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(filter-out ICG*,$(DONT_USE))" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_KEEP_MIN_SIZE=$(SYNTH_KEEP_MIN_SIZE) NUM_CORES=$(NUM_CORES) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout: the stock flow's stages run in the place-and-route tool, which takes
# OpenROAD's commands. Pictures come from OpenROAD itself, from DEF.
LAYOUT_VARS = OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES)

# Simulation, in four states from an unknown start
SIM_EXE ?= poppy
sim_command = $(SIM_EXE) sim --top $(1) --timescale 1ps/100fs --threads 1 --build-threads $(NUM_CORES) $(2)
