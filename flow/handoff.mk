HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF := $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_ROOT)/build/flow/handoff
HANDOFF_PYTHON ?= python3
HANDOFF_THREADS ?= 1

# An earlier stage, such as TOP_HANDOFF_STAGE=4_cts, gives a trial set with
# parasitics estimated from placement. It has no GDS, so it never completes.
HANDOFF_STAGE ?= 6_final
TOP_HANDOFF_STAGE ?= $(HANDOFF_STAGE)
SPLIT_HANDOFF_STAGE ?= $(HANDOFF_STAGE)
TOP_HANDOFF_RESULTS ?= $(if $(filter 6_final,$(TOP_HANDOFF_STAGE)),$(TOP_FINAL_RESULTS),$(TOP_RESULTS))
SPLIT_HANDOFF_RESULTS ?= $(if $(filter 6_final,$(SPLIT_HANDOFF_STAGE)),$(SPLIT_FINAL_RESULTS),$(SPLIT_RESULTS))
HANDOFF_VIEWS ?= $(VIEWS)
HANDOFF_BENCH ?= $(HANDOFF_ROOT)/build/signoff/tbe/report.json
HANDOFF_POWER ?= $(HANDOFF_ROOT)/build/checks/power/simulation.log

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func_on func_off scan_shift
ROUTED_STAGES := 5_route 6_1_fill 6_final

# libraries of each corner
HANDOFF_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CELL_PVT_slow := slow_1p08V_125C
CELL_PVT_typ := typ_1p20V_25C
CELL_PVT_fast := fast_1p32V_m40C
# the kit's fast SRAM views are characterised at -55 C
SRAM_PVT_slow := slow_1p08V_125C
SRAM_PVT_typ := typ_1p20V_25C
SRAM_PVT_fast := fast_1p32V_m55C
level_srams = $(shell sed -n 's/^SRAMS *= *//p' $(HANDOFF_ROOT)/flow/$(1)/config.mk)
corner_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(CELL_PVT_$(2)).lib \
              $(foreach macro,$(call level_srams,$(1)),$(HANDOFF_SRAM_LIBS)/$(macro)_$(SRAM_PVT_$(2)).lib) \
              $(if $(filter tbe,$(1)),$(HANDOFF_VIEWS)/tbe_split_$(2).lib)

# The kit's reference extraction rules, as sign-off reads them. Its max and
# min rule sets lie about 12% either side in capacitance.
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1.0
CAP_SCALE_fast := 0.88

HANDOFF_DB_tbe := $(TOP_HANDOFF_RESULTS)/$(TOP_HANDOFF_STAGE).odb
HANDOFF_DB_tbe_split := $(SPLIT_HANDOFF_RESULTS)/$(SPLIT_HANDOFF_STAGE).odb
HANDOFF_STAGE_tbe := $(TOP_HANDOFF_STAGE)
HANDOFF_STAGE_tbe_split := $(SPLIT_HANDOFF_STAGE)
HANDOFF_RESULTS_tbe := $(TOP_HANDOFF_RESULTS)
HANDOFF_RESULTS_tbe_split := $(SPLIT_HANDOFF_RESULTS)
HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
# a session's log, and its tail when it fails
handoff_log = > $(HANDOFF_WORK)/logs/$(notdir $@).log 2>&1 || \
              { tail -n 20 $(HANDOFF_WORK)/logs/$(notdir $@).log; echo "handoff: $(notdir $@) failed"; exit 1; }

HANDOFF_SPEFS := $(foreach level,tbe tbe_split,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/tbe_$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/tbe_$(corner).lib)
HANDOFF_NETLISTS := $(HANDOFF)/netlist/tbe.v $(HANDOFF)/netlist/tbe_split.v
HANDOFF_MADE := $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF)/lef/tbe.lef $(HANDOFF_NETLISTS) \
                $(HANDOFF)/scan/chains.txt
HANDOFF_SCRIPT = $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py --top-stage $(TOP_HANDOFF_STAGE) \
                 --split-stage $(SPLIT_HANDOFF_STAGE) --top-results $(TOP_HANDOFF_RESULTS) \
                 --split-results $(SPLIT_HANDOFF_RESULTS) --views $(HANDOFF_VIEWS) --bench $(HANDOFF_BENCH) \
                 --power $(HANDOFF_POWER) --out $(HANDOFF)

# Each level's final stage is built when it is missing, and never rebuilt
# here. The build takes the partition's views from its final database, as
# make final does, since this goal alone would give them from placement.
# With other results or stages the databases must exist.
HANDOFF_BUILT :=
ifeq ($(SPLIT_HANDOFF_STAGE) $(SPLIT_HANDOFF_RESULTS),6_final $(SPLIT_FINAL_RESULTS))
HANDOFF_BUILT += $(if $(wildcard $(SPLIT)/eco.done),,$(SPLIT)/eco.done)
endif
ifeq ($(TOP_HANDOFF_STAGE) $(TOP_HANDOFF_RESULTS),6_final $(TOP_FINAL_RESULTS))
HANDOFF_BUILT += $(if $(wildcard $(TOP)/eco.done),,$(TOP)/eco.done)
endif

.PHONY: handoff handoff-inputs handoff-selftest
handoff: handoff-inputs $(HANDOFF_MADE)
	$(HANDOFF_SCRIPT) manifest

handoff-inputs:
	$(if $(strip $(HANDOFF_BUILT)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) VIEW_STAGE=6_final \
	    $(HANDOFF_BUILT))
	rm -f $(HANDOFF)/MANIFEST.txt $(HANDOFF)/MANIFEST.incomplete.txt
	$(HANDOFF_SCRIPT) inputs

# the Liberty check must reject every bad case
handoff-selftest:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_liberty.py --selftest $(HANDOFF_ROOT)/tests/cases

# Stages, folders and input content, so that any change redoes the views
# that hang on it.
$(HANDOFF_WORK)/tbe_split.hash: FORCE | handoff-inputs
	@STAMP_VARS="$(SPLIT_HANDOFF_STAGE) $(SPLIT_HANDOFF_RESULTS)" $(HANDOFF_ROOT)/flow/stamp.sh $@ \
	    $(HANDOFF_DB_tbe_split)
$(HANDOFF_WORK)/tbe.hash: FORCE | handoff-inputs
	@STAMP_VARS="$(TOP_HANDOFF_STAGE) $(TOP_HANDOFF_RESULTS) $(HANDOFF_VIEWS)" $(HANDOFF_ROOT)/flow/stamp.sh $@ \
	    $(HANDOFF_DB_tbe) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/tbe_split_$(corner).lib)

# parasitics, extracted once routed and estimated from placement before
spef_recipe = mkdir -p $(dir $@) $(HANDOFF_WORK)/logs; \
              HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_LIBS="$(call corner_libs,$(1),$(2))" \
              HANDOFF_RULES="$(if $(filter $(ROUTED_STAGES),$(HANDOFF_STAGE_$(1))),$(HANDOFF_RULES))" \
              HANDOFF_CAP_SCALE=$(CAP_SCALE_$(2)) \
              HANDOFF_OUT=$@.part PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
              $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/handoff_spef.tcl $(handoff_log); \
              mv $@.part $@
$(filter $(HANDOFF)/spef/tbe_split_%,$(HANDOFF_SPEFS)): $(HANDOFF)/spef/tbe_split_%.spef: \
        $(HANDOFF_WORK)/tbe_split.hash $(HANDOFF_ROOT)/flow/handoff_spef.tcl
	$(call spef_recipe,tbe_split,$*)
$(filter-out $(HANDOFF)/spef/tbe_split_%,$(HANDOFF_SPEFS)): $(HANDOFF)/spef/tbe_%.spef: \
        $(HANDOFF_WORK)/tbe.hash $(HANDOFF_ROOT)/flow/handoff_spef.tcl
	$(call spef_recipe,tbe,$*)

# Each mode's constraints as the chip reads them, written with all three
# corners loaded, so that the reference registers suit each of them.
handoff_corners_env = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,tbe,$(corner))")
sdc_recipe = mkdir -p $(dir $@) $(HANDOFF_WORK)/logs; \
             $(handoff_corners_env) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DB=$(HANDOFF_DB_tbe) \
             HANDOFF_SPEF="$(HANDOFF)/spef/tbe_{corner}.spef" HANDOFF_CONSTRAINTS=$(HANDOFF_ROOT)/constraints/tbe.sdc \
             MODE=$(1) HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/handoff_sdc.tcl $(handoff_log); \
             mv $@.part $@
$(HANDOFF_SDCS): $(HANDOFF)/sdc/tbe_%.sdc: $(filter-out $(HANDOFF)/spef/tbe_split_%,$(HANDOFF_SPEFS)) \
        $(HANDOFF_ROOT)/constraints/tbe.sdc $(HANDOFF_ROOT)/flow/handoff_sdc.tcl
	$(call sdc_recipe,$*)

# The views take the flow's mode, which leaves the scan controls free, so that
# every arc stays in the model. A driving cell on a clock port would count
# into every arc, so it is dropped.
$(HANDOFF_WORK)/tbe_flow.sdc: $(filter-out $(HANDOFF)/spef/tbe_split_%,$(HANDOFF_SPEFS)) \
        $(HANDOFF_ROOT)/constraints/tbe.sdc $(HANDOFF_ROOT)/flow/handoff_sdc.tcl
	$(call sdc_recipe,flow)
$(HANDOFF_WORK)/tbe_views.sdc: $(HANDOFF_WORK)/tbe_flow.sdc $(HANDOFF_ROOT)/scripts/handoff.py
	$(HANDOFF_SCRIPT) views-sdc $< $@

# timing views, one corner a session
$(HANDOFF_LIBS): $(HANDOFF)/lib/tbe_%.lib: $(HANDOFF)/spef/tbe_%.spef $(HANDOFF_WORK)/tbe_views.sdc \
        $(HANDOFF_ROOT)/flow/handoff_lib.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	HANDOFF_LIBS="$(call corner_libs,tbe,$*)" HANDOFF_DB=$(HANDOFF_DB_tbe) HANDOFF_SPEF=$< \
	HANDOFF_SDC=$(HANDOFF_WORK)/tbe_views.sdc HANDOFF_LIBRARY=tbe_$* HANDOFF_CELL=tbe HANDOFF_OUT=$@.part \
	$(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/handoff_lib.tcl $(handoff_log)
	mv $@.part $@

# The abstract carries the gate and diffusion area behind each signal pin
# (flow/lef_antenna.tcl), for the chip's antenna repair.
$(HANDOFF)/lef/tbe.lef: $(HANDOFF_WORK)/tbe.hash $(HANDOFF_ROOT)/flow/handoff_lef.tcl $(HANDOFF_ROOT)/flow/lef_antenna.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(HANDOFF_DB_tbe) HANDOFF_OUT=$(HANDOFF_WORK)/tbe_abstract.lef \
	$(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/handoff_lef.tcl $(handoff_log)
	LEF_ANTENNA_DB=$(HANDOFF_DB_tbe) LEF_ANTENNA_IN=$(HANDOFF_WORK)/tbe_abstract.lef LEF_ANTENNA_OUT=$@.part \
	LEF_ANTENNA_CELLS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/lef_antenna.tcl $(handoff_log)
	mv $@.part $@

# The final stage has its netlist, written without physical cells. An
# earlier one gets the same from its database.
netlist_recipe = mkdir -p $(dir $@) $(HANDOFF_WORK)/logs; \
                 $(if $(filter 6_final,$(HANDOFF_STAGE_$(1))), \
                   cp $(HANDOFF_RESULTS_$(1))/6_final.v $@.part, \
                   HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_OUT=$@.part $(HANDOFF_OPENROAD) \
                   $(HANDOFF_ROOT)/flow/handoff_netlist.tcl $(handoff_log)); \
                 mv $@.part $@
$(HANDOFF)/netlist/tbe.v: $(HANDOFF_WORK)/tbe.hash $(HANDOFF_ROOT)/flow/handoff_netlist.tcl
	$(call netlist_recipe,tbe)
$(HANDOFF)/netlist/tbe_split.v: $(HANDOFF_WORK)/tbe_split.hash $(HANDOFF_ROOT)/flow/handoff_netlist.tcl
	$(call netlist_recipe,tbe_split)

# scan chains in shift order, traced through both netlists
$(HANDOFF)/scan/chains.txt: $(HANDOFF_NETLISTS) $(HANDOFF_ROOT)/scripts/check_scan.py $(HANDOFF_ROOT)/scripts/handoff.py
	$(HANDOFF_SCRIPT) chains
