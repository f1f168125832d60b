export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4
export OPENROAD_EXE := $(shell command -v openroad)
export OPENSTA_EXE := $(shell command -v sta)
export YOSYS_EXE := $(shell command -v yosys)
export SKIP_REPORT_METRICS = 1

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/synth.mk

# floorplan
export CORE_AREA := $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan.py --level $(DESIGN_NAME) --core)
export DIE_AREA := $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan.py --level $(DESIGN_NAME) --die)
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/macro_placement.tcl
export PIN_GROUPS_TCL = $(WORK_HOME)/pin_groups.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export HOLD_SLACK_MARGIN = 0.06
# Extraction after routing found clock-gate enables 4% over the slew limit
# that repair had met on its estimate (record R09).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# placement
export PLACE_DENSITY := $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan.py --level $(DESIGN_NAME) --density)
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl

# clock tree
# The flags replace the flow's CTS_ variables. Eight is the kit's fanout
# limit. With the clock on Metal4 and Metal5 a buffer every 600 um holds the
# slew, where 100 um gave 20 levels. Clock gates are clustered within 150 um,
# not across the die.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -distance_between_buffers 600 -macro_clustering_size 8 -macro_clustering_max_diameter 150
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TBE_REPAIR_ARGS ?=

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# routing and finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
