SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath .)
BUILD := $(ROOT)/build/flow
PYTHON ?= python3
export TMPDIR ?= /tmp

# OpenROAD threads
NUM_CORES ?= 4
export NUM_CORES

# RTL_DIR can name a frozen copy of rtl/ for long runs. The partition reads
# only its own RTL, so that a change elsewhere leaves it alone. The top reads
# all, since its front end elaborates the partition's RTL even as a black box.
RTL_DIR ?= rtl
SOURCES := $(RTL_DIR)/tbe_pkg.sv $(filter-out %/tbe_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SPLIT_SOURCES := $(RTL_DIR)/tbe_pkg.sv $(sort $(wildcard $(RTL_DIR)/tbe_split*.sv)) $(RTL_DIR)/tbe_sram_2p.sv \
                 $(RTL_DIR)/tbe_cg.sv
TOP_SOURCES := $(SOURCES)

# the flow's steps run one at a time, even under make -j
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile
STAMP = STAMP_VARS="$(notdir $(1))" flow/stamp.sh
ORFS_RESULTS = results/ihp-sg13g2/$(1)/base

SPLIT := $(BUILD)/tbe_split
TOP := $(BUILD)/tbe
SPLIT_RESULTS := $(SPLIT)/$(call ORFS_RESULTS,tbe_split)
# the partition's final database is that of its post-route ECO
SPLIT_FINAL_RESULTS := $(SPLIT)/results/ihp-sg13g2/tbe_split/eco
TOP_RESULTS := $(TOP)/$(call ORFS_RESULTS,tbe)
# so is the top's
TOP_FINAL_RESULTS := $(TOP)/results/ihp-sg13g2/tbe/eco
VIEWS := $(SPLIT)/views

# The partition's views come from its placement for the top's placement and
# CI, from its clock tree once the top builds its own, and from its final
# database for the top's final run and sign-off.
VIEW_STAGE ?= $(if $(filter final signoff,$(MAKECMDGOALS)),6_final,$(if $(filter cts route,$(MAKECMDGOALS)),4_cts,3_place))
VIEW_STEP = $(if $(filter 6_final,$(VIEW_STAGE)),eco,$(if $(filter 4_cts,$(VIEW_STAGE)),cts,place))
VIEW_VARIANT = $(if $(filter 6_final,$(VIEW_STAGE)),eco,base)

split_flow = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/tbe_split/config.mk WORK_HOME=$(SPLIT) \
             VERILOG_FILES="$(abspath $(SPLIT_SOURCES))"
top_flow = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/tbe/config.mk WORK_HOME=$(TOP) VERILOG_FILES="$(abspath $(TOP_SOURCES))"
# the top's synthesis keeps the partition as a black box and needs no views
top_synth = $(top_flow) BLOCK_LEFS= BLOCK_SLOW_LIBS= BLOCK_FAST_LIBS= BLOCK_TYP_LIBS= BLOCK_GDS=

FLOORPLAN_SCRIPTS := flow/common.mk flow/pins.tcl flow/pdn.tcl flow/partition_pins.tcl flow/post_pdn.tcl flow/diodes.tcl flow/scan_replace.tcl \
                     flow/make_tracks.tcl flow/fastroute.tcl
floorplan = $(PYTHON) flow/floorplan.py --level $(1) --tcl $(2)/macro_placement.tcl --pins $(2)/pin_groups.tcl \
            --outline $(2)/outline.txt
CHECK_SCRIPTS := flow/check.sh flow/check.tcl flow/paths.tcl flow/picture.py
LIBS := $(VIEWS)/tbe_split_slow.lib $(VIEWS)/tbe_split_fast.lib $(VIEWS)/tbe_split_typ.lib

.PHONY: all synth place cts route final signoff views ci check-floorplan check-floorplan-selftest clean-flow FORCE
FORCE:
all: place

synth: $(SPLIT)/synth.done $(TOP)/synth.done $(BUILD)/cell_counts.txt
place: $(SPLIT)/place.checked $(TOP)/place.checked
cts: $(SPLIT)/cts.checked $(TOP)/cts.checked
route: $(SPLIT)/grt.checked $(TOP)/grt.checked
final: $(SPLIT)/final.checked $(SPLIT)/eco.done $(TOP)/final.checked $(TOP)/eco.done
views: $(VIEWS)/views.done

# Stamps: a stage reruns when the content of its inputs changes. Each stage
# then runs the flow's do- targets, which do not look at dates.

# partition
$(SPLIT)/synth.hash: FORCE
	@$(call STAMP,$(SPLIT_SOURCES)) $@ $(SPLIT_SOURCES) flow/synth.mk flow/synth.tcl flow/tbe_split/config.mk
$(SPLIT)/floorplan.hash: $(SPLIT)/synth.done FORCE
	@$(call floorplan,tbe_split,$(SPLIT))
	@$(STAMP) $@ $(SPLIT)/synth.hash constraints/tbe_split.sdc $(FLOORPLAN_SCRIPTS) \
	    $(addprefix $(SPLIT)/,macro_placement.tcl pin_groups.tcl outline.txt)
$(SPLIT)/place.hash: $(SPLIT)/floorplan.done FORCE
	@$(STAMP) $@ $(SPLIT)/floorplan.hash flow/scan_stitch.tcl flow/reset_tree.tcl
$(SPLIT)/cts.hash: $(SPLIT)/place.done FORCE
	@$(STAMP) $@ $(SPLIT)/place.hash flow/pre_cts.tcl flow/post_cts.tcl
$(SPLIT)/grt.hash: $(SPLIT)/cts.done FORCE
	@$(STAMP) $@ $(SPLIT)/cts.hash flow/pre_grt.tcl flow/post_grt.tcl flow/diodes.tcl
$(SPLIT)/route.hash: $(SPLIT)/grt.done FORCE
	@$(STAMP) $@ $(SPLIT)/grt.hash
$(SPLIT)/final.hash: $(SPLIT)/route.done FORCE
	@$(STAMP) $@ $(SPLIT)/route.hash
$(SPLIT)/eco_spef.hash: $(SPLIT)/final.done FORCE
	@$(STAMP) $@ $(SPLIT)/final.hash
$(SPLIT)/eco.hash: $(SPLIT)/eco_spef.done FORCE
	@$(STAMP) $@ $(SPLIT)/eco_spef.hash flow/eco.tcl flow/eco.mk flow/diodes.tcl
$(VIEWS)/views.hash: $(SPLIT)/$(VIEW_STEP).done FORCE
	@$(call STAMP,$(VIEW_STAGE)) $@ $(SPLIT)/$(VIEW_STEP).hash flow/lef_antenna.tcl

$(SPLIT)/synth.done: $(SPLIT)/synth.hash
	$(split_flow) clean_synth synth
	touch $@

# Synthesis does not read the constraints, so they enter here.
$(SPLIT)/floorplan.done: $(SPLIT)/floorplan.hash
	cp constraints/tbe_split.sdc $(SPLIT_RESULTS)/1_2_yosys.sdc
	$(split_flow) clean_floorplan do-1_synth do-floorplan
	touch $@

$(SPLIT)/place.done: $(SPLIT)/place.hash
	$(split_flow) clean_place do-place
	touch $@

$(SPLIT)/cts.done: $(SPLIT)/cts.hash
	$(split_flow) clean_cts do-cts
	touch $@

$(SPLIT)/grt.done: $(SPLIT)/grt.hash
	$(split_flow) clean_route do-grt
	touch $@

$(SPLIT)/route.done: $(SPLIT)/route.hash
	$(split_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(SPLIT)/final.done: $(SPLIT)/final.hash
	$(split_flow) do-finish do-gds
	touch $@

# The abstract gets the gate and diffusion area behind each pin
# (flow/lef_antenna.tcl), so that the top's antenna repair sees them.
ANTENNA_CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Timing views, one session a corner: with several corners loaded the fast
# view would get the slow clock to output. Each library gets its corner's
# name, so that a session can hold all three.
$(VIEWS)/views.done: $(VIEWS)/views.hash
	mkdir -p $(VIEWS)
	for corner in fast typ slow; do \
	  $(split_flow) FLOW_VARIANT=$(VIEW_VARIANT) ABSTRACT_SOURCE=$(VIEW_STAGE) CORNERS=$$corner do-generate_abstract; \
	  sed 's/^library *( *tbe_split *)/library (tbe_split_'$$corner')/' \
	    $(SPLIT)/results/ihp-sg13g2/tbe_split/$(VIEW_VARIANT)/tbe_split_$$corner.lib > $(VIEWS)/tbe_split_$$corner.lib; \
	done
	LEF_ANTENNA_DB=$(SPLIT)/results/ihp-sg13g2/tbe_split/$(VIEW_VARIANT)/$(VIEW_STAGE).odb \
	  LEF_ANTENNA_IN=$(SPLIT)/results/ihp-sg13g2/tbe_split/$(VIEW_VARIANT)/tbe_split.lef \
	  LEF_ANTENNA_OUT=$(VIEWS)/tbe_split.lef LEF_ANTENNA_CELLS=$(ANTENNA_CELL_LEF) \
	  openroad -exit -no_init flow/lef_antenna.tcl > $(VIEWS)/lef_antenna.log
	echo $(VIEW_STAGE) > $(VIEWS)/stage.txt
	touch $@

# the partition's layout, which the top's GDS takes in
$(VIEWS)/tbe_split.gds: $(SPLIT)/eco.done
	mkdir -p $(VIEWS)
	cp $(SPLIT_FINAL_RESULTS)/6_final.gds $@

# top
$(TOP)/synth.hash: FORCE
	@$(call STAMP,$(TOP_SOURCES)) $@ $(TOP_SOURCES) flow/synth.mk flow/synth.tcl flow/tbe/synth.tcl flow/tbe/config.mk
$(TOP)/floorplan.hash: $(TOP)/synth.done $(VIEWS)/views.done FORCE
	@$(call floorplan,tbe,$(TOP))
	@$(PYTHON) flow/floorplan.py --level tbe --fences $(TOP)/fences.tcl
	@$(STAMP) $@ $(TOP)/synth.hash constraints/tbe.sdc $(FLOORPLAN_SCRIPTS) flow/tbe/pdn.tcl flow/tbe/fastroute.tcl \
	    $(addprefix $(TOP)/,macro_placement.tcl pin_groups.tcl outline.txt) $(VIEWS)/tbe_split.lef
$(TOP)/global_place.hash: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP)/floorplan.hash flow/scan_stitch.tcl flow/fences.tcl flow/post_gpl.tcl $(TOP)/fences.tcl
# Placement is timing-driven on the views at hand. Those of the partition's
# tree enter at the top's tree, which starts the partition's clock by them.
$(TOP)/place.hash: $(TOP)/global_place.done FORCE
	@$(STAMP) $@ $(TOP)/global_place.hash flow/reset_tree.tcl
$(TOP)/cts.hash: $(TOP)/place.done $(VIEWS)/views.done FORCE
	@$(STAMP) $@ $(TOP)/place.hash flow/pre_cts.tcl flow/post_cts.tcl flow/tbe/pre_cts.tcl flow/tbe/post_cts.tcl \
	    flow/tbe/repair.mk $(LIBS)
$(TOP)/grt.hash: $(TOP)/cts.done FORCE
	@$(STAMP) $@ $(TOP)/cts.hash flow/pre_grt.tcl flow/post_grt.tcl flow/diodes.tcl
$(TOP)/route.hash: $(TOP)/grt.done FORCE
	@$(STAMP) $@ $(TOP)/grt.hash
$(TOP)/final.hash: $(TOP)/route.done $(VIEWS)/tbe_split.gds FORCE
	@$(STAMP) $@ $(TOP)/route.hash $(VIEWS)/tbe_split.gds
$(TOP)/eco_spef.hash: $(TOP)/final.done FORCE
	@$(STAMP) $@ $(TOP)/final.hash
$(TOP)/eco.hash: $(TOP)/eco_spef.done FORCE
	@$(STAMP) $@ $(TOP)/eco_spef.hash flow/eco.tcl flow/eco.mk flow/diodes.tcl

$(TOP)/synth.done: $(TOP)/synth.hash
	$(top_synth) clean_synth do-yosys-canonicalize do-yosys
	touch $@

$(TOP)/floorplan.done: $(TOP)/floorplan.hash
	cp constraints/tbe.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_flow) clean_floorplan do-1_synth do-floorplan
	touch $@

# The top's global placement runs on GP_CORES threads whatever NUM_CORES
# says, so that a rebuild repeats a placement judged at that count. It gains
# little from more threads (R17: 4 threads against 12 cost a minute or two).
# Its timing-driven buffering stopped with RSZ-2008 on two of the six fenced
# or denser trial placements of records R16 and R17.
GP_CORES := 4
$(TOP)/global_place.done: $(TOP)/global_place.hash
	$(top_flow) NUM_CORES=$(GP_CORES) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP)/place.done: $(TOP)/place.hash
	$(top_flow) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP)/cts.done: $(TOP)/cts.hash
	$(top_flow) clean_cts do-cts
	touch $@

$(TOP)/grt.done: $(TOP)/grt.hash
	$(top_flow) clean_route do-grt
	touch $@

$(TOP)/route.done: $(TOP)/route.hash
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP)/final.done: $(TOP)/final.hash
	$(top_flow) do-finish do-gds
	touch $@

# Checks of each stage: constraints, placement, macros and supplies, and
# with timing, unit reports and a picture in full.
$(SPLIT)/%.checked: $(SPLIT)/%.done $(CHECK_SCRIPTS)
	flow/check.sh tbe_split $(SPLIT) $* full
	touch $@
$(TOP)/%.checked: $(TOP)/%.done $(CHECK_SCRIPTS)
	flow/check.sh tbe $(TOP) $* full
	touch $@
$(SPLIT)/%.quick: $(SPLIT)/%.done $(CHECK_SCRIPTS)
	flow/check.sh tbe_split $(SPLIT) $* quick
	touch $@
$(TOP)/%.quick: $(TOP)/%.done $(CHECK_SCRIPTS)
	flow/check.sh tbe $(TOP) $* quick
	touch $@

# cell counts by level and unit
$(BUILD)/cell_counts.txt: $(SPLIT)/synth.done $(TOP)/synth.done flow/cell_counts.py
	$(PYTHON) flow/cell_counts.py $(SPLIT_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v > $@
	cat $@

# Floorplan rules on each level's latest placement. The checks write the DEF.
TOP_PLACED ?= $(if $(wildcard $(TOP_RESULTS)/3_place.def),3_place,3_3_place_gp)
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level tbe_split --def $(SPLIT_RESULTS)/3_place.def --config flow/tbe_split/config.mk
	$(PYTHON) scripts/check_floorplan.py --level tbe --def $(TOP_RESULTS)/$(TOP_PLACED).def --config flow/tbe/config.mk

# the check must fail on each broken case
check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases

# CI: every step in order, each timed into build/flow/ci_times.txt
CI_STEP = flow/timed.sh $(BUILD)/ci_times.txt
CI_FLOW = $(MAKE) --no-print-directory NUM_CORES=8 VIEW_STAGE=3_place
ci:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/ci_times.txt
	$(CI_STEP) model python3 -m pytest -q model/test_model.py
	$(CI_STEP) bench signoff run signoff/tbe.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
	$(CI_STEP) floorplan-selftest $(MAKE) --no-print-directory check-floorplan-selftest
	$(CI_STEP) scripts-selftest $(MAKE) --no-print-directory check-scripts-selftest handoff-selftest
	$(CI_STEP) latency $(MAKE) --no-print-directory check-latency
	$(CI_STEP) partition $(CI_FLOW) $(SPLIT)/place.quick $(VIEWS)/views.done
	$(CI_STEP) top $(CI_FLOW) $(TOP)/place.quick
	$(CI_STEP) early-partition signoff run signoff/tbe_split.toml -j 8 --early $(SPLIT_RESULTS)/3_place.odb \
	    --out build/signoff/ci-early-split
	$(CI_STEP) early-top signoff run signoff/tbe.toml -j 8 --early $(TOP_RESULTS)/3_place.odb \
	    --out build/signoff/ci-early-tbe
	$(CI_STEP) check-floorplan $(MAKE) --no-print-directory check-floorplan TOP_PLACED=3_place
	cat $(BUILD)/ci_times.txt

# Every level from its RTL to GDS, then sign-off at each level and the own
# scripts. Each level's sign-off starts with its extraction, which the
# scripts also time. The partition's sign-off needs only the partition, so
# under make -j2 it runs while the top is built; the top's sign-off waits for
# it, since its lvs and levels checks read the partition's report, and then
# runs beside the scripts, each into its own log. Every step runs even when
# another failed: each writes its exit status, and the target fails if any
# step did. SIGNOFF_ARGS reach both runs (--record renews runs/signoff.csv).
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_ARGS ?=
SPLIT_SIGNOFF_CORES ?= 4
# The scripts' make is called by name: make -n runs every recipe line that
# names $(MAKE), and this one would start both sign-off runs.
SCRIPTS_MAKE := make --no-print-directory
$(SIGNOFF_LOGS)/tbe_split.status: $(SPLIT)/final.checked $(SPLIT)/eco.done FORCE
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/tbe_split.toml -j $(SPLIT_SIGNOFF_CORES) --only parasitics --out build/signoff/tbe_split-final \
	    > $(SIGNOFF_LOGS)/tbe_split.log 2>&1 || status=1; \
	signoff run signoff/tbe_split.toml -j $(SPLIT_SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/tbe_split \
	    >> $(SIGNOFF_LOGS)/tbe_split.log 2>&1 || status=1; \
	echo $$status > $@
$(SIGNOFF_LOGS)/tbe.status: $(TOP)/final.checked $(TOP)/eco.done $(SIGNOFF_LOGS)/tbe_split.status FORCE
	status=0; \
	signoff run signoff/tbe.toml -j $(NUM_CORES) --only parasitics --out build/signoff/tbe-final \
	    > $(SIGNOFF_LOGS)/tbe.log 2>&1 || status=1; \
	signoff run signoff/tbe.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/tbe >> $(SIGNOFF_LOGS)/tbe.log 2>&1 & top=$$!; \
	$(SCRIPTS_MAKE) check-scripts > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	wait $$top || status=1; wait $$checks || status=1; \
	echo $$status > $@
signoff: final $(SIGNOFF_LOGS)/tbe_split.status $(SIGNOFF_LOGS)/tbe.status
	cat $(SIGNOFF_LOGS)/tbe_split.log $(SIGNOFF_LOGS)/tbe.log $(SIGNOFF_LOGS)/checks.log
	grep -H . $(SIGNOFF_LOGS)/*.status
	for status in $(SIGNOFF_LOGS)/tbe_split.status $(SIGNOFF_LOGS)/tbe.status; do test "$$(cat $$status)" = 0; done

clean-flow:
	rm -rf $(BUILD)/tbe_split $(BUILD)/tbe $(BUILD)/cell_counts.txt

# post-route ECO, own sign-off scripts and the hand-off set
include flow/eco.mk
include flow/eco2.mk
include scripts/checks.mk
include flow/handoff.mk
