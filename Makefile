# Teslin-XBAR

TOP := teslin_xbar
# Threads of each flow tool. The placer and router repeat exactly only at a fixed count, and main's recorded layout
# (runs F5 to F8) is built with 10, so that is the default; another count builds a different layout.
THREADS ?= 10
BUILD := build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

# RTL sources, from design.json where it exists
DESIGN_JSON := design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
design_field = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
                                   print(" ".join(value if isinstance(value, list) else [value]))')
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
else
RTL_SOURCES := $(sort $(wildcard rtl/top/*.sv rtl/core/*.sv))
RTL_FILES := $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
RTL_INCLUDE :=
endif
RTL_MODELS := $(sort $(wildcard rtl/models/*.sv rtl/models/*.v))

# Firewall regions for a trial synthesis; left empty, the RTL's own default holds, which sign-off reads too
FW_REGIONS ?=
RTL_PARAMETERS := $(if $(FW_REGIONS),FW_REGIONS=$(FW_REGIONS))

# Registers that may keep an asynchronous reset: the two reset synchronizers
ASYNC_FLOPS := u_?clk_reset.*

# Constraints by mode
SDC_FUNC := flow/sdc/$(TOP)_func.sdc
SDC_SHIFT := flow/sdc/$(TOP)_shift.sdc
SDC_CAPTURE := flow/sdc/$(TOP)_capture.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) flow/sdc/$(TOP)_scan_enable.sdc

include tools/tools.mk

# The targets that sign-off doesn't measure: SLVT share, hold-buffer share and the shift workload's static drop
include checks/targets.mk

# Rewrites a stamp only when the content of its inputs or the settings differ, so that dates alone redo nothing
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:
.PHONY: all ci synth equiv equiv-synth check-scan check-scan-case check-lockstep-reset check-lockstep-reset-case check-reset-unknowns check-reset-unknowns-case model bench clean FORCE

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIBS) $(SYNTH_LEFS) \
               $(PLATFORM_DIR)/setRC.tcl /opt/signoff/sdc.tcl
SDC_COPIES := $(addprefix $(SYNTH_DIR)/,$(notdir $(SDC_FILES)))

synth: $(SYNTH_NETLIST) $(SDC_COPIES)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS) parameters=$(RTL_PARAMETERS) vt=$(SYNTH_VT) async=$(ASYNC_FLOPS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	@rm -rf $@ $(SYNTH_DIR)/stages
	@$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_vt.txt

# Copies of the constraints beside the netlist, for the later stages
$(SDC_COPIES): $(SYNTH_DIR)/%: flow/sdc/%
	@mkdir -p $(@D)
	cp $< $@

# Stages of the physical flow, from the floorplan on. flow/stages.mk reads SYNTH_NETLIST and the SDC copies
# beside it, defines the targets below, and sets PLACED_NETLIST to the netlist that global placement writes.
ifneq ($(wildcard flow/stages.mk),)
include flow/stages.mk
else
floorplan place cts route final:
	@echo "$@: flow/stages.mk does not exist yet, so this stage has no recipe" >&2; exit 1
endif
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v

# Picture of the cell classes, the generated tables of the documents, and the views for chip integration
include flow/picture.mk
include flow/handoff.mk
include flow/shift_current.mk
include flow/results.mk

# Equivalence with the RTL, of the placed netlist (equiv) and of the synthesized one (equiv-synth)
EQUIV_DIR := $(BUILD)/equiv

define equivalence
$(EQUIV_DIR)/$(1)/inputs.sha256: $(2) $(SYNTH_NETLIST) FORCE
	$$(call write_stamp,$(2) $(SYNTH_NETLIST) $$(RTL_FILES) $$(EQUIV_FILES) tools/tools.mk $$(SYNTH_LIBS),$$(TOOL_VERSIONS) parameters=$$(RTL_PARAMETERS))

$(EQUIV_DIR)/$(1)/verdict.txt: $(EQUIV_DIR)/$(1)/inputs.sha256
	@echo "equiv: $(2) against the RTL"
	@! sha256sum $$(RTL_FILES) | grep -vxF -f $(SYNTH_DIR)/inputs.sha256 \
	  || { echo "equiv: the RTL above changed after synthesis, so the stages no longer fit it" >&2; exit 1; }
	@rm -rf $$@ $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/report.json $(EQUIV_DIR)/$(1)/run.log
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@echo "equiv: writing the reference of the RTL"
	@$$(call EQUIV_REF_CMD,$(EQUIV_DIR)/$(1)/in) > $(EQUIV_DIR)/$(1)/ref.log 2>&1
	@$$(call EQUIV_NETLIST_CMD,$(2),$(EQUIV_DIR)/$(1)/in/netlist.v)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	@$$(call EQUIV_JOB_CMD,$(EQUIV_DIR)/$(1)/job.yaml)
	@echo "equiv: proving, with at most $(EQUIV_WALL_S) s"
	@start=$$$$(date +%s); $$(call EQUIV_CMD,$(EQUIV_DIR)/$(1)) > $(EQUIV_DIR)/$(1)/run.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/$(1)/run.log; echo "equiv: FAIL, $(2) is not proved equal to the RTL" >&2; exit 1; }; \
	  echo "$(2): proved in $$$$(( $$$$(date +%s) - start )) s" > $$@.new
	@grep -h "Verdict" $(EQUIV_DIR)/$(1)/run.log | tail -1 >> $$@.new
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call equivalence,synth,$(SYNTH_NETLIST)))
$(eval $(call equivalence,place,$(PLACED_NETLIST)))

equiv: $(EQUIV_DIR)/place/verdict.txt
equiv-synth: $(EQUIV_DIR)/synth/verdict.txt

# Scan enables of the placed netlist
CHECK_DIR := $(BUILD)/checks
SCAN_CHECK = python3 checks/check_scan_enable.py $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) \
             $(foreach lib,$(SYNTH_MACRO_LIBS),--macro-lib $(lib))

check-scan: $(CHECK_DIR)/scan_enable.txt

$(CHECK_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	$(call write_stamp,$(PLACED_NETLIST) checks/check_scan_enable.py $(SYNTH_LIBS),)

$(CHECK_DIR)/scan_enable.txt: $(CHECK_DIR)/inputs.sha256
	@rm -f $@
	@$(SCAN_CHECK) --top $(TOP) $(PLACED_NETLIST) | tee $@.new
	@mv $@.new $@

# Shows the scan-enable check failing on a netlist whose scan flops and clock gates break the rule
check-scan-case:
	@! $(SCAN_CHECK) --top scan_enable_bad tests/cases/scan_enable_bad.v

# Scan shift through every chain of a gate netlist
include checks/scan_shift.mk

# Shift, capture and shift on a routed netlist, with scan_en switched as the interface allows and the edges of every
# shift group root counted in each phase
include checks/scan_mode_switch.mk

# Protocol models, outside CI
model:
	$(MAKE) -f model/Makefile model

# A stuck shadow reset must raise fault_lockstep; the second target shows the check failing on a design
# whose reset comparison is masked
LOCKSTEP_CHECK = $(call SIM_CMD,lockstep_reset_tb,+incdir+checks $(BENCH_RTL) checks/lockstep_reset_tb.sv)

check-lockstep-reset:
	@mkdir -p $(CHECK_DIR)
	@$(LOCKSTEP_CHECK) < /dev/null > $(CHECK_DIR)/lockstep_reset.log 2>&1 || { cat $(CHECK_DIR)/lockstep_reset.log; exit 1; }
	@grep -q "LOCKSTEP RESET PASS" $(CHECK_DIR)/lockstep_reset.log
	@grep "lockstep reset check" $(CHECK_DIR)/lockstep_reset.log

# No control output may be unknown after reset, in a four-state simulation from an unknown start; the second
# target shows the check failing on a design with one unreset valid register, at the concatenation's first and last
# initiator outputs
UNKNOWNS_CHECK = $(call SIM_CMD,reset_unknowns_tb,+incdir+checks $(BENCH_RTL) checks/reset_unknowns_tb.sv)

check-reset-unknowns:
	@mkdir -p $(CHECK_DIR)
	@$(UNKNOWNS_CHECK) < /dev/null > $(CHECK_DIR)/reset_unknowns.log 2>&1 || { cat $(CHECK_DIR)/reset_unknowns.log; exit 1; }
	@grep -q "RESET UNKNOWNS PASS" $(CHECK_DIR)/reset_unknowns.log
	@grep "reset unknowns check" $(CHECK_DIR)/reset_unknowns.log

check-reset-unknowns-case:
	@mkdir -p $(CHECK_DIR)
	@! $(UNKNOWNS_CHECK) +unreset=rvalid < /dev/null > $(CHECK_DIR)/reset_unknowns_case.log 2>&1
	@grep "control output was unknown" $(CHECK_DIR)/reset_unknowns_case.log
	@! $(UNKNOWNS_CHECK) +unreset=bvalid < /dev/null > $(CHECK_DIR)/reset_unknowns_bvalid_case.log 2>&1
	@grep "control output was unknown" $(CHECK_DIR)/reset_unknowns_bvalid_case.log

check-lockstep-reset-case:
	@mkdir -p $(CHECK_DIR)
	@! $(LOCKSTEP_CHECK) +mask_reset_compare < /dev/null > $(CHECK_DIR)/lockstep_reset_case.log 2>&1
	@grep "fault_lockstep is" $(CHECK_DIR)/lockstep_reset_case.log

# Testbench runs, one for each entry of design.json's bench plusargs, with the first clock's period last
BENCH_DIR := $(BUILD)/bench
BENCH_RTL = $(foreach dir,$(RTL_INCLUDE),+incdir+$(dir)) $(RTL_FILES) $(filter-out $(RTL_FILES),$(RTL_MODELS))

bench:
	@test -f $(DESIGN_JSON) || { echo "bench: $(DESIGN_JSON) names the bench, and it does not exist" >&2; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; bench = json.load(open("$(DESIGN_JSON)"))["bench"]; \
	    print(bench["top"]); print(" ".join(bench["files"])); print(" ".join("+incdir+" + d for d in bench.get("inc") or []) \
	    + (" --timescale " + bench["timescale"] if bench.get("timescale") else "")); \
	    [print(args) for args in bench.get("plusargs") or [""]]' > $(BENCH_DIR)/runs.txt
	@python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' > $(BENCH_DIR)/period.txt
	@{ read top; read files; read includes; number=0; failed=0; \
	  while read -r args; do \
	    number=$$((number + 1)); log=$(BENCH_DIR)/run$$number.log; \
	    echo "bench: run $$number $$args"; \
	    if $(call SIM_CMD,$$top,$(BENCH_RTL) $$files $$includes $$args +period_ns=$$(cat $(BENCH_DIR)/period.txt)) < /dev/null > $$log 2>&1 \
	       && grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "bench: run $$number passed"; \
	    else echo "bench: run $$number failed, see $$log"; failed=1; fi; \
	  done; exit $$failed; } < $(BENCH_DIR)/runs.txt

# Sign-off: the layout from this checkout to GDS, the whole sign-off run, and the project's own checks of the targets
# that it doesn't measure. Every check runs, and the target fails if any of them failed.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CHECKS := check-offsets check-pin-order floorplan-check clock-skew port-skew shift-offsets check-scan-shift check-scan-mode-switch check-reset-unknowns \
                  check-slvt-share check-hold-share check-ir-shift check-views
SIGNOFF_LAYOUT_ARGS := SKEW_STAGE=port_hold OFFSET_STAGE=port_hold NETLIST=$(abspath $(BUILD))/final/$(TOP).v
# Cores for the sign-off run: its DRC windows, timing corners and netlist simulations run side by side
SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-checks

signoff: final
	@failed=""; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) 2>&1 | tee $(BUILD)/signoff_run.log || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed signoff-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# The project's own checks of the targets that the sign-off command doesn't measure, on the final layout, one after
# another; each runs, and the target fails if any of them failed.
signoff-checks: final
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_LAYOUT_ARGS) 2>&1 | tee $(BUILD)/signoff_$$check.log || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "signoff-checks: every own check passed"

# What CI runs for the flow: synthesis, the stages through global placement, and the proofs on the placed netlist
ci: synth place equiv check-scan check-lockstep-reset check-reset-unknowns

all: ci

clean::
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(CHECK_DIR) $(BENCH_DIR)
