# Channel group partition
export DESIGN_NAME = ede_group
export DESIGN_NICKNAME = ede_group
export LEVEL_MACROS = fakeram_256x128 fakeram7_128x64 fakeram7_64x256

include $(FLOW_COMMON)/layout.mk
