# Scan mode switch simulation of a routed netlist

include tools/scan_mode_switch.mk

.PHONY: check-scan-mode-switch check-scan-mode-switch-case

MODE_SWITCH_NETLIST = $(or $(NETLIST),$(BUILD)/final/$(TOP).v)
MODE_SWITCH_DIR ?= $(BUILD)/scan_mode_switch
MODE_SWITCH_CASE_DIR = $(MODE_SWITCH_DIR)/case
MODE_SWITCH_SETTINGS := flow/scripts/settings.tcl
MODE_SWITCH_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                         $(PLATFORM_DIR)/verilog/stdcell/empty.v
MODE_SWITCH_MACRO_MODELS = $(foreach macro,$(MACROS),rtl/models/$(macro).sv)
MODE_SWITCH_DELAY_CELL := HB4xp67_ASAP7_75t_SL
MODE_SWITCH_DELAY_MODEL := checks/models/$(MODE_SWITCH_DELAY_CELL).v

# Writes into folder $(1) the model list, a zero-delay reference copy of netlist $(2) and the table of its root
# multiplexers. The delay cell is dropped from the SLVT copy of the kit's models, so that only its own model defines it.
define MODE_SWITCH_PREPARE
@rm -rf $(1)
@mkdir -p $(1)
@date +%s > $(1)/start.txt
@for file in $(2) $(MODE_SWITCH_KIT_MODELS) $(MODE_SWITCH_MACRO_MODELS) $(MODE_SWITCH_DELAY_MODEL); do \
  test -f $$file || { echo "scan mode switch: FAIL, no file $$file"; exit 1; }; done
@test "$$(sed -n 's/^set shift_delay_cell \([A-Za-z0-9_]*\).*/\1/p' $(MODE_SWITCH_SETTINGS))" = $(MODE_SWITCH_DELAY_CELL) \
  || { echo "scan mode switch: FAIL, the delay line's cell in $(MODE_SWITCH_SETTINGS) has no model here"; exit 1; }

@# Copy the kit's RVT models for the LVT and SLVT cells
@sed -E 's/\b(module\s+\w+_ASAP7_75t_)R\b/\1L/' $(MODE_SWITCH_KIT_MODELS) > $(1)/cells_L.v
@sed -E 's/\b(module\s+\w+_ASAP7_75t_)R\b/\1SL/' $(MODE_SWITCH_KIT_MODELS) \
  | sed -E '/^\s*module\s+$(MODE_SWITCH_DELAY_CELL)\b/,/^\s*endmodule/d' > $(1)/cells_SL.v
@! grep -E '\bmodule\s+$(MODE_SWITCH_DELAY_CELL)\b' $(1)/cells_SL.v
@printf '%s\n' $(abspath $(MODE_SWITCH_KIT_MODELS) $(1)/cells_L.v $(1)/cells_SL.v $(MODE_SWITCH_MACRO_MODELS) \
  $(MODE_SWITCH_DELAY_MODEL)) > $(1)/models.f

@# Copy the netlist under another name, with the delay cells on the kit's zero-delay model
@cells=$$(grep -cE '^\s*$(MODE_SWITCH_DELAY_CELL)\s' $(2) || true); \
  test "$$cells" -gt 0 || { echo "scan mode switch: FAIL, $(2) has no $(MODE_SWITCH_DELAY_CELL) cells"; exit 1; }; \
  echo "scan mode switch: $$cells $(MODE_SWITCH_DELAY_CELL) cells with a delay, zero in the reference copy"
@sed -E -e 's/\b$(MODE_SWITCH_DELAY_CELL)\b/$(subst _SL,_R,$(MODE_SWITCH_DELAY_CELL))/g' \
  -e 's/^(\s*module\s+)$(TOP)\b/\1$(TOP)_reference/' $(2) > $(1)/reference.v

@# List the root multiplexers for the testbench
@grep -oE '\bshift_root_(fclk|rclk)_[0-9]+ \(' $(2) | sed 's/ ($$//' | sort -u > $(1)/roots.txt \
  || { echo "scan mode switch: FAIL, $(2) has no shift_root_ cells"; exit 1; }
@groups=$$(sed -n 's/^set scan_groups \([0-9]*\).*/\1/p' $(MODE_SWITCH_SETTINGS)); \
  test -n "$$groups" || { echo "scan mode switch: FAIL, $(MODE_SWITCH_SETTINGS) sets no scan_groups"; exit 1; }; \
  awk -v groups=$$groups -v quote="'" \
    '{ count = split($$1, part, "_"); names = names separator "\"" $$1 "\""; \
       numbers = numbers separator part[count]; separator = ", " } \
     END { print "localparam int GROUPS = " groups ";"; print "localparam int ROOTS = " NR ";"; \
           print "localparam string ROOT_NAME [ROOTS] = " quote "{" names "};"; \
           print "localparam int ROOT_GROUP [ROOTS] = " quote "{" numbers "};" }' \
    $(1)/roots.txt > $(1)/scan_mode_switch_roots.svh; \
  echo "scan mode switch: $$(tr '\n' ' ' < $(1)/roots.txt)in $$groups groups"
@awk '{ print "assign root_clock[" NR - 1 "] = dut." $$1 ".Y;" }' $(1)/roots.txt > $(1)/scan_mode_switch_probes.svh
endef

# Simulates netlist $(2) and its reference copy from folder $(1), with plusargs $(3), into log $(4) or sim.log
MODE_SWITCH_RUN = echo "scan mode switch: simulating $(2) $(3)" \
  && $(call SIM_CMD,scan_mode_switch_tb,$(MODE_SWITCH_SIM_OPTIONS) +incdir+checks +incdir+$(1) -f $(1)/models.f \
     $(2) $(1)/reference.v checks/scan_mode_switch_tb.sv $(3)) < /dev/null 2>&1 | tee $(1)/$(or $(4),sim.log)

# Ends of the scan_en window after sclk falls, in ns, as the test-mode constraints time them
MODE_SWITCH_SDC := flow/sdc/$(TOP)_scan_enable.sdc
MODE_SWITCH_END_NS = $(shell awk '$$1 == "set" && $$2 == "scan_en_$(1)" { print $$3 / 1000 }' $(MODE_SWITCH_SDC))
MODE_SWITCH_EARLY_NS = $(call MODE_SWITCH_END_NS,early)
MODE_SWITCH_LATE_NS = $(call MODE_SWITCH_END_NS,late)

# Switches scan_en at both ends of its window
check-scan-mode-switch: $(MODE_SWITCH_NETLIST)
	$(call MODE_SWITCH_PREPARE,$(MODE_SWITCH_DIR),$(MODE_SWITCH_NETLIST))
	@test -n "$(MODE_SWITCH_EARLY_NS)" -a -n "$(MODE_SWITCH_LATE_NS)" \
	  || { echo "scan mode switch: FAIL, $(MODE_SWITCH_SDC) sets no scan_en_early or scan_en_late"; exit 1; }
	@$(call MODE_SWITCH_RUN,$(MODE_SWITCH_DIR),$(MODE_SWITCH_NETLIST),+switch_ns=$(MODE_SWITCH_EARLY_NS))
	@grep -q "^SCAN MODE SWITCH PASS" $(MODE_SWITCH_DIR)/sim.log
	@$(call MODE_SWITCH_RUN,$(MODE_SWITCH_DIR),$(MODE_SWITCH_NETLIST),+switch_ns=$(MODE_SWITCH_LATE_NS),sim_late.log)
	@grep -q "^SCAN MODE SWITCH PASS" $(MODE_SWITCH_DIR)/sim_late.log
	@echo "check-scan-mode-switch: $$(( $$(date +%s) - $$(cat $(MODE_SWITCH_DIR)/start.txt) )) s" \
	  | tee $(MODE_SWITCH_DIR)/runtime.txt

# Shows the check failing when scan_en changes 1 ns after sclk falls, while the delayed groups' clocks are still high
check-scan-mode-switch-case: $(MODE_SWITCH_NETLIST)
	$(call MODE_SWITCH_PREPARE,$(MODE_SWITCH_CASE_DIR),$(MODE_SWITCH_NETLIST))
	@! { $(call MODE_SWITCH_RUN,$(MODE_SWITCH_CASE_DIR),$(MODE_SWITCH_NETLIST),+switch_ns=1); }
	@grep -E "^scan mode switch: shift [0-9]: shift_root_[a-z]+_[1-9] \(group [1-9]\) rose [0-9]+ times" \
	  $(MODE_SWITCH_CASE_DIR)/sim.log
	@! grep -q "^SCAN MODE SWITCH PASS" $(MODE_SWITCH_CASE_DIR)/sim.log

clean::
	rm -rf $(MODE_SWITCH_DIR)
