export DESIGN_NAME = tbe
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SDC = $(PROJECT_DIR)/constraints/tbe.sdc

# the partition, hardened first
SPLIT_VIEWS = $(PROJECT_DIR)/build/flow/tbe_split/views
BLOCK_LEFS = $(SPLIT_VIEWS)/tbe_split.lef
BLOCK_SLOW_LIBS = $(SPLIT_VIEWS)/tbe_split_slow.lib
BLOCK_FAST_LIBS = $(SPLIT_VIEWS)/tbe_split_fast.lib
BLOCK_TYP_LIBS = $(SPLIT_VIEWS)/tbe_split_typ.lib
BLOCK_GDS = $(SPLIT_VIEWS)/tbe_split.gds
export SYNTH_BLACKBOXES = tbe_split

include $(PROJECT_DIR)/flow/tbe/repair.mk
include $(PROJECT_DIR)/flow/common.mk

# arrays keep their elements' register names (flow/tbe/synth.tcl)
export SYNTH_SCRIPT := $(PROJECT_DIR)/flow/tbe/synth.tcl

# the top's own grid and clock layers
export PDN_TCL = $(PROJECT_DIR)/flow/tbe/pdn.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/tbe/fastroute.tcl

# Fences of flow/floorplan.py hold the scheduler together and each SRAM's
# read registers at its pins during global placement only.
export TBE_FENCES = $(WORK_HOME)/fences.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_gpl.tcl

# The SRAMs' clock pins stay out of the tree builder and join the registers'
# tree ahead of the registers beside them (flow/tbe/pre_cts.tcl, flow/tbe/post_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/tbe/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/tbe/post_cts.tcl
