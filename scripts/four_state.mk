BUILD ?= build
NETLIST ?= $(BUILD)/gab/1_synth.v
FOUR_STATE_FLOW_HOME = $(or $(FLOW_HOME),$(ORFS_FLOW),/opt/orfs/flow)

.PHONY: four-state four-state-rtl four-state-netlist

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	FLOW_HOME=$(FOUR_STATE_FLOW_HOME) scripts/four_state.sh rtl $(BUILD)

four-state-netlist: $(NETLIST)
	FLOW_HOME=$(FOUR_STATE_FLOW_HOME) scripts/four_state.sh netlist $(BUILD) $(NETLIST)
