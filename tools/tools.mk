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

# Repair of a routed database, for the top's timing ECO
ECO_REPAIR_TCL := $(CURDIR)/$(TOOLS_DIR)/eco_repair.tcl

# Routing layers of the top's clock spine and the options of the trees under
# its taps
CLOCK_TREE_TCL := $(CURDIR)/$(TOOLS_DIR)/clock_tree.tcl

# Simulation, in four states from an unknown start
SIM_EXE ?= poppy
sim_command = $(SIM_EXE) sim --top $(1) --timescale 1ps/100fs --threads 1 --build-threads $(NUM_CORES) $(2)

# Equivalence of a layout netlist with its RTL
# The reference is the RTL as written, less the ports that the netlist lacks.
# Where its findings show an x (a read past the end of an array, say), the
# job lets that x take any value, as synthesis did.
EQUIV_EXE ?= eqcheck
EQUIV_JOB := $(TOOLS_DIR)/equiv_job.yaml
EQUIV_WALL_S ?= 1800

# $(1) top, $(2) reference, $(3) RTL, $(4) libraries, $(5) ports the netlist
# lacks, $(6) modules kept as black boxes
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(5)) \
	$(addprefix --blackbox ,$(6)) --findings $(2).findings -o $(2) $(3)

# $(1) working folder, holding in/reference.v and in/netlist.v; $(2) top;
# $(3) libraries; $(4) clocks; $(5) inputs held at 0
# With more than one clock the rule against pulses on clocks and crossings is
# turned off, as the checker needs, so glitches and crossings go unchecked here.
equiv_command = cd "$$(realpath $(1))" && \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case) ' in/reference.v.findings && echo dont_care || echo free) && \
	sed -e "s|@TOP@|$(2)|" \
		-e "s|@LIBERTY@|$(foreach lib,$(3),'$(lib)',)|" \
		-e "s|@CLOCKS@|$(foreach clock,$(4),'$(clock)',)|" \
		-e "s|@CONSTANTS@|$(foreach port,$(5),$(port): 0,)|" \
		-e "s|',]|']|" -e "s|0,}|0}|" \
		-e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(NUM_CORES)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
		$(CURDIR)/$(EQUIV_JOB) > job.yaml && \
	$(if $(word 2,$(4)),echo 'control_rule: off' >> job.yaml &&) \
	$(EQUIV_EXE) --config job.yaml

# Scan shift simulation of a layout netlist, with the cell models' timing off
# $(1) top, $(2) files and options
scan_sim_command = $(SIM_EXE) sim --top $(1) --threads 1 --build-threads $(NUM_CORES) -nospecify $(2)
