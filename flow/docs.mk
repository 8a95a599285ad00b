# Generated parts of the documents

SHIFT_PORT_TABLE := doc/generated/shift_ports.rst
# The run whose layout the table is taken from, which the table names
SHIFT_PORTS_RUN ?=

.PHONY: shift-port-table

# Shift ports of the final layout against their own registers, at SS and FF, for the integration notes
shift-port-table: $(PORT_HOLD_DB) $(FLOW_SCRIPTS)/shift_port_table.tcl $(SDC_SHIFT)
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	$(if $(SHIFT_PORTS_RUN),,$(error give the run whose layout this is, as SHIFT_PORTS_RUN=NAME))
	@mkdir -p $(dir $(SHIFT_PORT_TABLE))
	SHIFT_PORTS_RUN='$(SHIFT_PORTS_RUN)' SHIFT_PORTS_RST='$(abspath $(SHIFT_PORT_TABLE))' $(STAGE_ENV) \
	  $(PNR_RUN) $(FLOW_SCRIPTS)/shift_port_table.tcl 2>&1 | tee $(BUILD)/port_hold/shift_port_table.log
