CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS := $(CHECK_ROOT)/build/checks
CHECK_PYTHON ?= python3
CHECK_RESULTS = $(CHECK_ROOT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base

# An earlier stage, such as CHECK_STAGE=4_cts, gets netlists written from its databases and
# estimated parasitics where a level has no SPEF. The clock check marks such figures as estimated.
CHECK_STAGE ?= 6_final
SPLIT_CHECK_STAGE ?= $(CHECK_STAGE)
# the final databases are the post-route ECO's
TOP_CHECK_VARIANT ?= $(if $(filter 6_final,$(CHECK_STAGE)),eco,base)
TOP_CHECK := $(CHECK_ROOT)/build/flow/tbe/results/ihp-sg13g2/tbe/$(TOP_CHECK_VARIANT)/$(CHECK_STAGE)
# the partition's final database is its post-route ECO's
SPLIT_CHECK_VARIANT ?= $(if $(filter 6_final,$(SPLIT_CHECK_STAGE)),eco,base)
SPLIT_CHECK := $(CHECK_ROOT)/build/flow/tbe_split/results/ihp-sg13g2/tbe_split/$(SPLIT_CHECK_VARIANT)/$(SPLIT_CHECK_STAGE)
# Per-corner parasitics, {corner} is slow or fast. The flow's final stage
# extracts one nominal SPEF, so the final databases are timed on sign-off's
# own extraction of each corner. make signoff runs that extraction first, into
# a folder of its own, since a full sign-off run empties its folder as it starts.
SIGNOFF_SPEF ?= $(CHECK_ROOT)/build/signoff/{level}-final/parasitics
ifeq ($(CHECK_STAGE),6_final)
TOP_CHECK_SPEF ?= $(CHECKS)/spef/tbe_{corner}.spef
SPLIT_CHECK_SPEF ?= $(CHECKS)/spef/tbe_split_{corner}.spef
SPEF_LINKS := $(foreach level,tbe tbe_split,$(foreach corner,slow fast,$(CHECKS)/spef/$(level)_$(corner).spef))
else
TOP_CHECK_SPEF ?= $(TOP_CHECK)_{corner}.spef
SPLIT_CHECK_SPEF ?= $(SPLIT_CHECK)_{corner}.spef
SPEF_LINKS :=
endif
PARTITION_VIEW ?= $(CHECK_ROOT)/build/flow/tbe_split/views/tbe_split_{corner}.lib
ESTIMATE := $(if $(filter 6_final,$(CHECK_STAGE)),,--estimate)

# The final stage writes its netlists; an earlier one gets them from its databases.
ifeq ($(CHECK_STAGE),6_final)
TOP_CHECK_NETLIST ?= $(TOP_CHECK).v
SPLIT_CHECK_NETLIST ?= $(SPLIT_CHECK).v
else
TOP_CHECK_NETLIST ?= $(CHECKS)/netlists/tbe_$(CHECK_STAGE).v
SPLIT_CHECK_NETLIST ?= $(CHECKS)/netlists/tbe_split_$(SPLIT_CHECK_STAGE).v
endif

.PHONY: check-scripts check-latency check-utilization check-clocks check-flat-timing check-scan check-power-down \
        check-power-taps power-taps check-antenna check-antenna-split check-scripts-selftest check-latency-selftest \
        check-utilization-selftest check-clocks-selftest check-flat-timing-selftest check-scan-selftest \
        check-power-down-selftest check-power-taps-selftest check-antenna-selftest check-power-down-fault

# Every check runs, and the target fails if any of them failed. The antenna
# check, the longest, runs beside the others, its output after theirs.
check-scripts:
	@failed=; \
	mkdir -p $(CHECKS); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-antenna > $(CHECKS)/antenna.log 2>&1 & \
	antenna=$$!; \
	for check in latency utilization clocks flat-timing scan power-down power-taps antenna-split; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	wait $$antenna || failed="$$failed antenna"; \
	cat $(CHECKS)/antenna.log; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

check-latency:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_latency.py --build $(CHECKS)/latency

check-utilization:
	openroad -python -no_splash -exit $(CHECK_ROOT)/scripts/check_utilization.py \
	    --top $(TOP_CHECK).odb --split $(SPLIT_CHECK).odb

$(CHECKS)/spef/%_slow.spef: FORCE_SPEF
	test -f $(subst {level},$*,$(SIGNOFF_SPEF))/slow_1p08V_125C.spef
	mkdir -p $(dir $@)
	ln -sfn $(subst {level},$*,$(SIGNOFF_SPEF))/slow_1p08V_125C.spef $@

$(CHECKS)/spef/%_fast.spef: FORCE_SPEF
	test -f $(subst {level},$*,$(SIGNOFF_SPEF))/fast_1p32V_m40C.spef
	mkdir -p $(dir $@)
	ln -sfn $(subst {level},$*,$(SIGNOFF_SPEF))/fast_1p32V_m40C.spef $@

.PHONY: FORCE_SPEF
FORCE_SPEF:

check-clocks: $(SPEF_LINKS)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_clocks.py --top $(TOP_CHECK).odb --split $(SPLIT_CHECK).odb \
	    --top-spef '$(TOP_CHECK_SPEF)' --split-spef '$(SPLIT_CHECK_SPEF)' --view '$(PARTITION_VIEW)' $(ESTIMATE) \
	    --build $(CHECKS)/clocks

# Sign-off's extraction names the antenna diodes, which the flow's final
# netlist leaves out, so flat timing reads netlists written from the databases.
TOP_TIMING_NETLIST ?= $(CHECKS)/netlists/tbe_$(CHECK_STAGE).v
SPLIT_TIMING_NETLIST ?= $(CHECKS)/netlists/tbe_split_$(SPLIT_CHECK_STAGE).v

check-flat-timing: $(TOP_TIMING_NETLIST) $(SPLIT_TIMING_NETLIST) $(SPEF_LINKS)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_flat_timing.py --top $(TOP_TIMING_NETLIST) \
	    --split $(SPLIT_TIMING_NETLIST) --top-spef '$(TOP_CHECK_SPEF)' --split-spef '$(SPLIT_CHECK_SPEF)' \
	    --build $(CHECKS)/flat_timing

check-scan: $(TOP_CHECK_NETLIST) $(SPLIT_CHECK_NETLIST)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_scan.py --top $(TOP_CHECK_NETLIST) --split $(SPLIT_CHECK_NETLIST) \
	    --build $(CHECKS)/scan

check-power-down: $(TOP_CHECK_NETLIST) $(SPLIT_CHECK_NETLIST)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_power_down.py --top $(TOP_CHECK_NETLIST) \
	    --split $(SPLIT_CHECK_NETLIST) --build $(CHECKS)/power

# Sign-off feeds the top's supplies at the taps in signoff/tbe.power.toml,
# which are made from the floorplan's grid. Run power-taps again whenever the
# grid or the outline changes.
POWER_TAPS_DB ?= $(call CHECK_RESULTS,tbe)/2_floorplan.odb
POWER_TAPS = openroad -python -no_splash -threads 1 -exit $(CHECK_ROOT)/scripts/power_taps.py
power-taps:
	$(POWER_TAPS) --db $(POWER_TAPS_DB) --out $(CHECK_ROOT)/signoff/tbe.power.toml

check-power-taps:
	$(POWER_TAPS) --db $(POWER_TAPS_DB) --check $(CHECK_ROOT)/signoff/tbe.power.toml

# The GDS and its top cell come from GDS= and TOP= on the command line. TOP is taken only from
# there because the main Makefile uses the same name for the top's build folder.
ANTENNA_GDS = $(if $(filter command line,$(origin GDS)),$(GDS),$(CHECK_ROOT)/build/flow/tbe/results/ihp-sg13g2/tbe/eco/6_final.gds)
ANTENNA_TOP = $(if $(filter command line,$(origin TOP)),$(TOP),tbe)
# The top's GDS took 4,677 s at 4 threads (record R10), over the script's
# default limit of an hour at 2 threads. Beside the top's sign-off at 8
# threads, 4 are left for it.
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 9000
check-antenna:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_antenna.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	    --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --build $(CHECKS)/antenna/$(ANTENNA_TOP)

# The partition's own GDS, which the top's holds as well: its markers then
# stand on their own, with the partition's coordinates.
SPLIT_ANTENNA_GDS ?= $(CHECK_ROOT)/build/flow/tbe_split/results/ihp-sg13g2/tbe_split/eco/6_final.gds
check-antenna-split:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_antenna.py --gds $(SPLIT_ANTENNA_GDS) --top tbe_split \
	    --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --build $(CHECKS)/antenna/tbe_split

$(CHECKS)/netlists/tbe_$(CHECK_STAGE).v: $(TOP_CHECK).odb
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_splash -threads 1 -exit $(CHECK_ROOT)/scripts/write_netlist.tcl

$(CHECKS)/netlists/tbe_split_$(SPLIT_CHECK_STAGE).v: $(SPLIT_CHECK).odb
	mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_splash -threads 1 -exit $(CHECK_ROOT)/scripts/write_netlist.tcl

# self-tests: each check must reject every bad input in tests/cases
check-scripts-selftest: check-latency-selftest check-utilization-selftest check-clocks-selftest \
                        check-flat-timing-selftest check-scan-selftest check-power-down-selftest \
                        check-power-taps-selftest check-antenna-selftest

check-latency-selftest:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_latency.py --selftest $(CHECK_ROOT)/tests/cases

check-utilization-selftest:
	openroad -python -no_splash -exit $(CHECK_ROOT)/scripts/check_utilization.py \
	    --selftest $(CHECK_ROOT)/tests/cases/utilization

check-clocks-selftest:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_clocks.py --selftest $(CHECK_ROOT)/tests/cases

check-flat-timing-selftest:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_flat_timing.py --selftest $(CHECK_ROOT)/tests/cases \
	    --build $(CHECKS)/flat_timing

check-scan-selftest:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_scan.py --selftest $(CHECK_ROOT)/tests/cases --build $(CHECKS)/scan

check-power-down-selftest:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_power_down.py --selftest $(CHECK_ROOT)/tests/cases

check-power-taps-selftest:
	$(POWER_TAPS) --selftest $(CHECK_ROOT)/tests/cases/power_taps

check-antenna-selftest:
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_antenna.py --selftest $(CHECK_ROOT)/tests/cases --build $(CHECKS)/antenna

# the power-down simulation with a clamp held open must fail; it needs the netlists and takes minutes
check-power-down-fault: $(TOP_CHECK_NETLIST) $(SPLIT_CHECK_NETLIST)
	mkdir -p $(CHECKS)/power_fault
	if $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_power_down.py --top $(TOP_CHECK_NETLIST) \
	    --split $(SPLIT_CHECK_NETLIST) --fault $(CHECK_ROOT)/tests/cases/power_clamp_open.fault \
	    --build $(CHECKS)/power_fault > $(CHECKS)/power_fault/check.log; then \
	  echo "POWER selftest power_clamp_open.fault accepted FAIL"; exit 1; \
	fi
	grep "POWER unknown" $(CHECKS)/power_fault/check.log
	echo "POWER selftest power_clamp_open.fault rejected PASS"
