# Targets outside sign-off

LAYOUT_DEF ?= $(BUILD)/final/$(TOP).def
LAYOUT_ODB ?= $(BUILD)/final/$(TOP).odb
TARGETS_DIR ?= $(BUILD)/checks/targets
IR_SHIFT_SDC ?= flow/sdc/$(TOP)_shift.sdc
OPENROAD ?= openroad

SLVT_SHARE = python3 checks/check_slvt_share.py $(foreach macro,$(MACROS),--macro $(macro))
HOLD_SHARE = python3 checks/check_hold_share.py --lef-dir $(PLATFORM_DIR)/lef
IR_SHIFT = IR_DEF='$(abspath $(LAYOUT_DEF))' IR_ODB='$(abspath $(LAYOUT_ODB))' IR_SDC='$(abspath $(IR_SHIFT_SDC))' \
           THREADS='$(THREADS)' PLATFORM_DIR='$(PLATFORM_DIR)' $(OPENROAD) -no_init -no_splash -exit checks/ir_shift.tcl

.PHONY: check-slvt-share check-slvt-share-case check-hold-share check-hold-share-case check-ir-shift check-ir-shift-case

# SLVT cells, at most 28% of the standard cells
check-slvt-share:
	@mkdir -p $(TARGETS_DIR)
	@$(SLVT_SHARE) $(LAYOUT_DEF) | tee $(TARGETS_DIR)/slvt_share.txt

# Shows the check failing on ten cells of which three are SLVT
check-slvt-share-case:
	@mkdir -p $(TARGETS_DIR)
	@! $(SLVT_SHARE) tests/cases/slvt_share_over.def > $(TARGETS_DIR)/slvt_share_case.txt
	@cat $(TARGETS_DIR)/slvt_share_case.txt
	@grep -q "^FAIL: SLVT share" $(TARGETS_DIR)/slvt_share_case.txt

# Hold buffers, under 8% of the standard-cell area
check-hold-share:
	@mkdir -p $(TARGETS_DIR)
	@$(HOLD_SHARE) $(LAYOUT_DEF) | tee $(TARGETS_DIR)/hold_share.txt

# Shows the check failing on thirteen cells of which three are hold buffers
check-hold-share-case:
	@mkdir -p $(TARGETS_DIR)
	@! $(HOLD_SHARE) tests/cases/hold_share_over.def > $(TARGETS_DIR)/hold_share_case.txt
	@cat $(TARGETS_DIR)/hold_share_case.txt
	@grep -q "^FAIL: hold buffers take" $(TARGETS_DIR)/hold_share_case.txt

# Static drop of the shift workload, at most 3% of the supply at 1.25 times its power
check-ir-shift:
	@mkdir -p $(TARGETS_DIR)/ir_shift
	@IR_REPORTS='$(abspath $(TARGETS_DIR))/ir_shift' $(IR_SHIFT) 2>&1 | tee $(TARGETS_DIR)/ir_shift/ir_shift.log
	@grep -q "^PASS: static drop" $(TARGETS_DIR)/ir_shift/ir_shift.log

# Shows the check failing on the same layout fed from one bump of each supply
check-ir-shift-case:
	@mkdir -p $(TARGETS_DIR)/ir_shift_case
	@! IR_REPORTS='$(abspath $(TARGETS_DIR))/ir_shift_case' IR_EDIT='$(abspath tests/cases/ir_shift_one_bump.tcl)' \
	  $(IR_SHIFT) > $(TARGETS_DIR)/ir_shift_case/ir_shift.log 2>&1
	@grep "^ir_shift\|^shift_power\|^FAIL" $(TARGETS_DIR)/ir_shift_case/ir_shift.log
	@grep -q "^FAIL: V[DS][DS] drop" $(TARGETS_DIR)/ir_shift_case/ir_shift.log
