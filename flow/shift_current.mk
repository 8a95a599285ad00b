# Peak shift current

CURRENT_STAGE ?= port_hold
CURRENT_DIR = $(BUILD)/$(CURRENT_STAGE)/shift_current
CURRENT_GROUPS = $(shell sed -n 's/^set scan_groups \([0-9]*\)$$/\1/p' flow/scripts/settings.tcl)
SHIFT_CURRENT = $(STAGE_ENV) CURRENT_STAGE='$(CURRENT_STAGE)' $(PNR_RUN) flow/scripts/shift_current.tcl
CURRENT_PEAK = python3 checks/shift_current.py --groups $(CURRENT_GROUPS)

.PHONY: shift-current shift-current-case

# Transitions of one sclk rising edge at each corner, one corner a session, then the current in 50 ps bins with the
# groups staggered and aligned
shift-current: $(BUILD)/$(CURRENT_STAGE)/$(TOP).def flow/scripts/shift_current.tcl checks/shift_current.py
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	$(if $(CURRENT_GROUPS),,$(error flow/scripts/settings.tcl sets no scan_groups))
	@mkdir -p $(CURRENT_DIR)
	CURRENT_CORNER=slow CURRENT_OUT='$(abspath $(CURRENT_DIR))/slow.tsv' $(SHIFT_CURRENT) 2>&1 | tee $(CURRENT_DIR)/slow.log
	CURRENT_CORNER=fast CURRENT_OUT='$(abspath $(CURRENT_DIR))/fast.tsv' $(SHIFT_CURRENT) 2>&1 | tee $(CURRENT_DIR)/fast.log
	$(CURRENT_PEAK) --bin 50 --profile $(CURRENT_DIR)/profile.tsv $(CURRENT_DIR)/slow.tsv $(CURRENT_DIR)/fast.tsv \
	  | tee $(CURRENT_DIR)/peak.txt

# Shows both parts failing: the script on the layout with group 2's fclk root held low, so that its registers have no
# arrival, and the binning on a slow-corner listing without group 2's records and on one with an arrival blanked
shift-current-case: $(BUILD)/$(CURRENT_STAGE)/$(TOP).def flow/scripts/shift_current.tcl checks/shift_current.py
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	@test -s $(CURRENT_DIR)/slow.tsv || { echo "shift-current-case: run make shift-current first" >&2; exit 1; }
	! CURRENT_CORNER=slow CURRENT_OUT='$(abspath $(CURRENT_DIR))/case_held.tsv' \
	  CURRENT_EDIT='set_case_analysis 0 [get_pins shift_root_fclk_2/Y]' $(SHIFT_CURRENT) > $(CURRENT_DIR)/case_held.log 2>&1
	grep "^FAILED: group 2: .* register clock pins have no sclk arrival" $(CURRENT_DIR)/case_held.log
	awk -F'\t' '$$1 != "2"' $(CURRENT_DIR)/slow.tsv > $(CURRENT_DIR)/case_empty.tsv
	! $(CURRENT_PEAK) $(CURRENT_DIR)/case_empty.tsv > $(CURRENT_DIR)/case_empty.txt
	grep "^FAIL: .*group 2 is empty" $(CURRENT_DIR)/case_empty.txt
	awk -F'\t' -v OFS='\t' '!blanked && $$2 == "register" { $$7 = "-"; blanked = 1 } { print }' $(CURRENT_DIR)/slow.tsv \
	  > $(CURRENT_DIR)/case_missing.tsv
	! $(CURRENT_PEAK) $(CURRENT_DIR)/case_missing.tsv > $(CURRENT_DIR)/case_missing.txt
	grep "^FAIL: .*missing rise arrival" $(CURRENT_DIR)/case_missing.txt
