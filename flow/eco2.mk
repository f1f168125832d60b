# The top's second post-route ECO round. The first round (flow/eco.mk)
# repairs the base on sign-off's extraction and then routes every net again,
# so that its own wires differ from those it was repaired on: on record R21's
# top, sign-off's extraction of the first round's database read setup
# -2.241 ns where the round ended at -1.220 ns on its estimate, with 47 pins
# over the capacitance limit, most of them on nets that the new route takes
# round a macro row. The second round runs the same script (flow/eco.tcl) on
# sign-off's extraction of the first round's database, as a flow variant of
# its own, and routes again only the nets that it changes while they are
# under ECO_REROUTE_SHARE of the signal nets.
ECO2_VARIANT := eco2
ECO2_SPEF_TOP ?= build/signoff/tbe-eco/parasitics

.PHONY: eco2-top
eco2-top: $(TOP)/eco2.done

$(TOP)/eco2_spef.hash: $(TOP)/eco.done FORCE
	@$(STAMP) $@ $(TOP)/eco.hash
$(TOP)/eco2.hash: $(TOP)/eco2_spef.done FORCE
	@$(STAMP) $@ $(TOP)/eco2_spef.hash flow/eco.tcl flow/eco.mk flow/eco2.mk

$(TOP)/eco2_spef.done: $(TOP)/eco2_spef.hash
	signoff run signoff/tbe.toml -D variant=$(ECO_VARIANT) -j $(NUM_CORES) --only parasitics \
	    --out $(patsubst %/parasitics,%,$(ECO2_SPEF_TOP))
	touch $@

# eco_flow names the first round's variant and base; the later assignments
# on the flow's command line take their place.
eco2_flow = $(call eco_flow,$(top_flow) TNS_END_PERCENT=$(ECO_TOP_TNS_END_PERCENT),$(ECO2_SPEF_TOP)) \
            FLOW_VARIANT=$(ECO2_VARIANT) ECO_BASE=$(ECO_VARIANT)
$(TOP)/eco2.done: $(TOP)/eco2.hash
	$(eco2_flow) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(eco2_flow) do-finish do-gds
	touch $@
