# Physical stages

FLOW_SCRIPTS := flow/scripts
FLOW_SETTINGS := $(FLOW_SCRIPTS)/settings.tcl
OPENROAD ?= openroad

STAGE_ENV = BUILD_DIR='$(abspath $(BUILD))' NETLIST='$(abspath $(SYNTH_NETLIST))' \
            SDC_FILE='$(abspath $(SYNTH_DIR)/$(TOP)_func.sdc)' THREADS='$(THREADS)' PLATFORM_DIR='$(PLATFORM_DIR)'

FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).def
PIN_ORDER := flow/pins/$(TOP)_north_pins.csv
# Die width of the frozen netlist's outline, which the pin order is laid out on
PIN_ORDER_DIE_WIDTH := 263.088
PIN_ORDER_COMMAND = python3 $(FLOW_SCRIPTS)/pin_order.py doc/interface.rst --settings $(FLOW_SETTINGS) \
                    --die-width $(PIN_ORDER_DIE_WIDTH)
SCAN_DB := $(BUILD)/scan/$(TOP).def
PDN_DB := $(BUILD)/pdn/$(TOP).def
PLACE_DB := $(BUILD)/place/$(TOP).def
PLACED_NETLIST := $(BUILD)/place/$(TOP).v

.PHONY: floorplan scan pdn place floorplan-check floorplan-check-case picture ir-estimate pin-order check-pin-order

# North pin order, from the interface document's port tables
pin-order:
	$(PIN_ORDER_COMMAND) --out $(PIN_ORDER)

# Fails while the committed pin order differs from what the tables give
check-pin-order:
	@mkdir -p $(BUILD)/floorplan
	$(PIN_ORDER_COMMAND) --out $(BUILD)/floorplan/pin_order.csv
	diff $(PIN_ORDER) $(BUILD)/floorplan/pin_order.csv && echo "check-pin-order: the committed pin order is current"

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB) floorplan-check

# Runs one stage: $(1) is its name, $(2) its script, $(3) the inputs whose content decides whether it runs again.
# PNR_RUN comes from tools/tools.mk and must stop with a non-zero exit on any error in the script.
define stage
$(BUILD)/$(1)/inputs.sha256: $(3) $(FLOW_SETTINGS) FORCE
	$$(call write_stamp,$(3) $(FLOW_SETTINGS),$$(TOOL_VERSIONS) threads=$$(THREADS))

$(BUILD)/$(1)/$(TOP).def: $(BUILD)/$(1)/inputs.sha256
	$$(if $$(PNR_RUN),,$$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	@echo "$(1): $(2), $$(THREADS) threads"
	@start=$$$$(date +%s); $$(STAGE_ENV) $$(PNR_RUN) $(2) 2>&1 | tee $(BUILD)/$(1)/$(1).log; \
	  echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
	@test -s $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call stage,floorplan,$(FLOW_SCRIPTS)/floorplan.tcl,$(SYNTH_NETLIST) $(FLOW_SCRIPTS)/floorplan.tcl \
    $(FLOW_SCRIPTS)/pins.tcl $(PIN_ORDER) $(FLOW_SCRIPTS)/macro_check.tcl))
$(eval $(call stage,scan,$(FLOW_SCRIPTS)/scan_swap.tcl,$(FLOORPLAN_DB) $(FLOW_SCRIPTS)/scan_swap.tcl))
$(eval $(call stage,pdn,$(FLOW_SCRIPTS)/pdn.tcl,$(SCAN_DB) $(FLOW_SCRIPTS)/pdn.tcl))
$(eval $(call stage,place,$(FLOW_SCRIPTS)/place.tcl,$(PDN_DB) $(SYNTH_DIR)/$(TOP)_func.sdc $(FLOW_SCRIPTS)/place.tcl \
    $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/macro_check.tcl))

$(PLACED_NETLIST): $(PLACE_DB)
$(SYNTH_DIR)/$(TOP)_func.sdc: $(SYNTH_NETLIST)

# Floorplan and scan targets of the placed layout
FLOORPLAN_CHECK = python3 checks/floorplan_check.py --settings $(FLOW_SETTINGS) --lef-dir $(PLATFORM_DIR)/lef --pin-order $(PIN_ORDER)

floorplan-check: $(BUILD)/place/floorplan_check.txt

$(BUILD)/place/floorplan_check.txt: $(PLACE_DB) $(SCAN_DB) checks/floorplan_check.py $(FLOW_SETTINGS) $(PIN_ORDER)
	$(FLOORPLAN_CHECK) --floorplan $(SCAN_DB) $(PLACE_DB) | tee $@.new
	mv $@.new $@

# Shows the floorplan check failing on a cut-down layout with one AXI pin moved to the south edge, and on the placed
# layout with two north pins swapped
floorplan-check-case: $(PLACE_DB)
	! $(FLOORPLAN_CHECK) --only pins tests/cases/floorplan_pin_south.def
	python3 tests/cases/swap_north_pins.py $(PLACE_DB) 'ddr_wdata[3]' 'ddr_wdata[4]' $(BUILD)/place/pins_swapped.def
	! $(FLOORPLAN_CHECK) --only pin-order $(BUILD)/place/pins_swapped.def

# Picture of the placed layout, and a 600-pixel copy
picture: $(BUILD)/place/layout.png

$(BUILD)/place/layout.png: $(PLACE_DB) $(FLOW_SCRIPTS)/image.tcl
	BUILD_DIR='$(abspath $(BUILD))' PLATFORM_DIR='$(PLATFORM_DIR)' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/image.tcl 2>&1 | tee $(BUILD)/place/image.log

# Static drop of the placed grid at an estimated full load, before the workload gives the real one
ir-estimate: $(BUILD)/place/reports/power_estimate.rpt

$(BUILD)/place/reports/power_estimate.rpt: $(PLACE_DB) $(FLOW_SCRIPTS)/ir_estimate.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_SCRIPTS)/ir_estimate.tcl 2>&1 | tee $(BUILD)/place/ir_estimate.log

clean::
	rm -rf $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place

# Clock tree and global routing
CTS_DB := $(BUILD)/cts/$(TOP).def
GROUTE_DB := $(BUILD)/groute/$(TOP).def

.PHONY: cts groute clock-skew clock-skew-case port-skew port-skew-case shift-offsets shift-offsets-case congestion-picture

cts: $(CTS_DB)
groute: $(GROUTE_DB)

$(eval $(call stage,cts,$(FLOW_SCRIPTS)/cts.tcl,$(PLACE_DB) $(SYNTH_DIR)/$(TOP)_func.sdc $(FLOW_SCRIPTS)/cts.tcl \
    $(FLOW_SCRIPTS)/shift_groups.tcl))
$(eval $(call stage,groute,$(FLOW_SCRIPTS)/global_route.tcl,$(CTS_DB) $(SYNTH_DIR)/$(TOP)_func.sdc \
    $(FLOW_SCRIPTS)/global_route.tcl))

# fclk skew of the tree at each corner, one corner a session
SKEW_STAGE ?= cts
CLOCK_SKEW = $(STAGE_ENV) SKEW_STAGE='$(SKEW_STAGE)' $(PNR_RUN) checks/clock_skew.tcl

clock-skew: $(BUILD)/$(SKEW_STAGE)/$(TOP).def checks/clock_skew.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	SKEW_CORNER=slow $(CLOCK_SKEW) 2>&1 | tee $(BUILD)/$(SKEW_STAGE)/clock_skew_slow.log
	SKEW_CORNER=fast $(CLOCK_SKEW) 2>&1 | tee $(BUILD)/$(SKEW_STAGE)/clock_skew_fast.log

# Shows the skew check failing on the tree with one register moved behind eight extra buffers
clock-skew-case: $(CTS_DB) checks/clock_skew.tcl tests/cases/clock_skew_late_leaf.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	! SKEW_STAGE=cts SKEW_CORNER=slow SKEW_EDIT='$(abspath tests/cases/clock_skew_late_leaf.tcl)' \
	  $(STAGE_ENV) $(PNR_RUN) checks/clock_skew.tcl 2>&1 | tee $(BUILD)/cts/clock_skew_case.log

# Skew of the port registers about their mean in func and capture, which the offsets list takes out of sign-off's
# port skew, at each corner, one mode and corner a session
PORT_SKEW_STAGE ?= port_hold
PORT_SKEW = $(STAGE_ENV) PORT_SKEW_STAGE='$(PORT_SKEW_STAGE)' $(PNR_RUN) checks/port_skew.tcl

port-skew: $(BUILD)/$(PORT_SKEW_STAGE)/$(TOP).def checks/port_skew.tcl $(SDC_FUNC) $(SDC_CAPTURE)
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	PORT_SKEW_MODE=func PORT_SKEW_CORNER=slow $(PORT_SKEW) 2>&1 | tee $(BUILD)/$(PORT_SKEW_STAGE)/port_skew_func_slow.log
	PORT_SKEW_MODE=func PORT_SKEW_CORNER=fast $(PORT_SKEW) 2>&1 | tee $(BUILD)/$(PORT_SKEW_STAGE)/port_skew_func_fast.log
	PORT_SKEW_MODE=capture PORT_SKEW_CORNER=slow $(PORT_SKEW) 2>&1 | tee $(BUILD)/$(PORT_SKEW_STAGE)/port_skew_capture_slow.log
	PORT_SKEW_MODE=capture PORT_SKEW_CORNER=fast $(PORT_SKEW) 2>&1 | tee $(BUILD)/$(PORT_SKEW_STAGE)/port_skew_capture_fast.log

# Shows the port skew check failing with one port register's clock behind eight extra buffers
port-skew-case: $(BUILD)/$(PORT_SKEW_STAGE)/$(TOP).def checks/port_skew.tcl tests/cases/port_skew_late_register.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	! PORT_SKEW_MODE=func PORT_SKEW_CORNER=slow PORT_SKEW_EDIT='$(abspath tests/cases/port_skew_late_register.tcl)' \
	  $(PORT_SKEW) 2>&1 | tee $(BUILD)/$(PORT_SKEW_STAGE)/port_skew_case.log

# Shift group offsets of the tree at each corner, one corner a session
OFFSET_STAGE ?= cts
SHIFT_OFFSETS = $(STAGE_ENV) OFFSET_STAGE='$(OFFSET_STAGE)' $(PNR_RUN) checks/shift_offsets.tcl

shift-offsets: $(BUILD)/$(OFFSET_STAGE)/$(TOP).def checks/shift_offsets.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	OFFSET_CORNER=slow $(SHIFT_OFFSETS) 2>&1 | tee $(BUILD)/$(OFFSET_STAGE)/shift_offsets_slow.log
	OFFSET_CORNER=fast $(SHIFT_OFFSETS) 2>&1 | tee $(BUILD)/$(OFFSET_STAGE)/shift_offsets_fast.log

# Shows the offset check failing on the tree with group 2's root fed from group 1's tap
shift-offsets-case: $(CTS_DB) checks/shift_offsets.tcl tests/cases/shift_offset_wrong_tap.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	! OFFSET_STAGE=cts OFFSET_CORNER=fast OFFSET_EDIT='$(abspath tests/cases/shift_offset_wrong_tap.tcl)' \
	  $(STAGE_ENV) $(PNR_RUN) checks/shift_offsets.tcl 2>&1 | tee $(BUILD)/cts/shift_offsets_case.log

# Congestion map of the globally routed layout
congestion-picture: $(BUILD)/groute/congestion.png

$(BUILD)/groute/congestion.png: $(GROUTE_DB) $(FLOW_SCRIPTS)/congestion_image.tcl
	BUILD_DIR='$(abspath $(BUILD))' PLATFORM_DIR='$(PLATFORM_DIR)' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/congestion_image.tcl 2>&1 | tee $(BUILD)/groute/congestion_image.log

clean::
	rm -rf $(BUILD)/cts $(BUILD)/groute

# Detailed routing, fill and extraction
ROUTE_DB := $(BUILD)/route/$(TOP).def

.PHONY: route final

route: $(ROUTE_DB)

$(eval $(call stage,route,$(FLOW_SCRIPTS)/route.tcl,$(GROUTE_DB) $(SYNTH_DIR)/$(TOP)_func.sdc $(FLOW_SCRIPTS)/route.tcl))

# Hold repair in the shift mode on the routed layout, as an ECO stage
SHIFT_HOLD_DB := $(BUILD)/shift_hold/$(TOP).def

.PHONY: shift-hold
shift-hold: $(SHIFT_HOLD_DB)

$(eval $(call stage,shift_hold,$(FLOW_SCRIPTS)/shift_hold.tcl,$(ROUTE_DB) $(SDC_SHIFT) $(FLOW_SCRIPTS)/shift_hold.tcl))

# Hold repair in the capture mode on the shift-repaired layout, as a second ECO stage
CAPTURE_HOLD_DB := $(BUILD)/capture_hold/$(TOP).def

.PHONY: capture-hold
capture-hold: $(CAPTURE_HOLD_DB)

$(eval $(call stage,capture_hold,$(FLOW_SCRIPTS)/capture_hold.tcl,$(SHIFT_HOLD_DB) $(SDC_CAPTURE) \
    $(FLOW_SCRIPTS)/capture_hold.tcl))

# Hold of the input ports' paths in func and capture, timed one mode and corner a session, as a third ECO stage
PORT_HOLD_DB := $(BUILD)/port_hold/$(TOP).def

.PHONY: port-hold
port-hold: $(PORT_HOLD_DB)

$(eval $(call stage,port_hold,$(FLOW_SCRIPTS)/port_hold.tcl,$(CAPTURE_HOLD_DB) $(SDC_FILES) \
    $(FLOW_SCRIPTS)/port_hold.tcl $(FLOW_SCRIPTS)/port_hold_timing.tcl))

# The final layout: the routed DEF, its netlist and parasitics, and the GDS streamed with the kit's cell layouts. The
# buffer macros have no layout in the kit and stay as their LEF views.
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
KIT_GDS = $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PYTHON_EXE ?= python3

final: $(FINAL_GDS)

# Static drop of the final layout for ranking grid changes, one net a session; DROP_POWER names a table of instance
# powers (a sign-off run's power/instances.tsv), without which only the macros draw current
DROP_POWER ?=
.PHONY: ir-macro-drop
ir-macro-drop: $(FINAL_DEF) $(FLOW_SCRIPTS)/ir_macro_drop.tcl
	@mkdir -p $(FINAL_DIR)/drop
	for net in VDD VSS; do \
	  DROP_DEF='$(abspath $(FINAL_DEF))' DROP_NET=$$net DROP_OUT='$(abspath $(FINAL_DIR))/drop/'$$net.voltage.csv \
	  DROP_POWER='$(DROP_POWER)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/ir_macro_drop.tcl 2>&1 | tee $(FINAL_DIR)/drop/$$net.log \
	  | grep "Instances loaded\|Worstcase IR drop\|Percentage drop"; done

# Picture of the routed layout, and a 600-pixel copy
.PHONY: picture-final
picture-final: $(FINAL_DIR)/layout.png

$(FINAL_DIR)/layout.png: $(FINAL_DEF) $(FLOW_SCRIPTS)/image.tcl
	BUILD_DIR='$(abspath $(BUILD))' PLATFORM_DIR='$(PLATFORM_DIR)' IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/image.tcl 2>&1 | tee $(FINAL_DIR)/image.log

$(FINAL_DEF): $(PORT_HOLD_DB)
	@mkdir -p $(@D)
	cp $(BUILD)/port_hold/$(TOP).v $(BUILD)/port_hold/$(TOP).spef $(@D)/
	cp $< $@

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_SCRIPTS)/stream_gds.py
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	  --no-layout $(shell echo $(MACROS) | tr ' ' ,) --top $(TOP) --out $@.new $< 2>&1 | tee $(FINAL_DIR)/stream.log
	mv $@.new $@

# The registers at ports in shift mode, which the sign-off configuration lists as offsets ([[timing.offset]]). The
# list is generated from the final netlist and committed; 'make offsets' renews it, and 'make check-offsets' fails
# while the committed list differs from the one that the final netlist gives.
OFFSET_LIST := signoff/$(TOP).offsets.toml
SHIFT_PORT_REGISTERS = PLATFORM_DIR='$(PLATFORM_DIR)' OFFSET_NETLIST='$(abspath $(FINAL_DEF:.def=.v))' \
                       $(PNR_RUN) $(FLOW_SCRIPTS)/shift_port_registers.tcl

.PHONY: offsets check-offsets check-offsets-case
$(FINAL_DIR)/offsets.toml: $(FINAL_DEF) $(FLOW_SCRIPTS)/shift_port_registers.tcl $(FLOW_SETTINGS)
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	OFFSET_LIST='$(abspath $@).new' $(SHIFT_PORT_REGISTERS) > $(FINAL_DIR)/offsets.log 2>&1 || { tail -20 $(FINAL_DIR)/offsets.log; exit 1; }
	@grep "^shift port registers:" $(FINAL_DIR)/offsets.log
	mv $@.new $@

offsets: $(FINAL_DIR)/offsets.toml
	cp $< $(OFFSET_LIST)

check-offsets: $(FINAL_DIR)/offsets.toml
	@if cmp -s $< $(OFFSET_LIST); then echo "PASS: $(OFFSET_LIST) lists the final netlist's shift port registers"; \
	else diff $(OFFSET_LIST) $< | head -20; echo "FAIL: $(OFFSET_LIST) differs from the final netlist's list (make offsets)"; exit 1; fi

# Shows the comparison failing on a committed list that misses one register
check-offsets-case: $(FINAL_DIR)/offsets.toml
	@sed '5d' $< > $(FINAL_DIR)/offsets_case.toml
	@! $(MAKE) --no-print-directory check-offsets OFFSET_LIST=$(FINAL_DIR)/offsets_case.toml

clean::
	rm -rf $(BUILD)/route $(BUILD)/shift_hold $(BUILD)/capture_hold $(BUILD)/port_hold $(FINAL_DIR)
