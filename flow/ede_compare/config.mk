# Compare partition
export DESIGN_NAME = ede_compare
export DESIGN_NICKNAME = ede_compare
export LEVEL_MACROS = fakeram7_256x32 fakeram_256x64

include $(FLOW_COMMON)/layout.mk
