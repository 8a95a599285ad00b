# Results tables of a whole sign-off run

RESULTS_TABLES := doc/generated/results.rst
RESULTS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
RESULTS_IR_SHIFT_LOG ?= $(BUILD)/signoff_check-ir-shift.log
# The run that wrote the output and the commit that it signed off, which the tables name
RESULTS_RUN ?=
RESULTS_COMMIT ?=
RESULTS_CASE_DIR = $(BUILD)/checks/results_tables_case
RESULTS = python3 checks/results_tables.py --run '$(RESULTS_RUN)' --commit '$(RESULTS_COMMIT)'

.PHONY: results-tables results-tables-case

# Timing by mode and corner, and static drop by workload and supply, for the documents
results-tables:
	$(if $(RESULTS_RUN),,$(error give the run that wrote $(RESULTS_SIGNOFF), as RESULTS_RUN=NAME))
	$(if $(RESULTS_COMMIT),,$(error give the commit that the run signed off, as RESULTS_COMMIT=SHA))
	$(RESULTS) --ir-shift-log $(RESULTS_IR_SHIFT_LOG) --out $(RESULTS_TABLES) $(RESULTS_SIGNOFF)

# Shows the generator failing on the same run's output with one slack item taken out of report.json, with the
# shift log's VSS line taken out, and with its VDD drop blanked; none of them may leave a table behind
results-tables-case:
	$(if $(RESULTS_RUN),,$(error give the run that wrote $(RESULTS_SIGNOFF), as RESULTS_RUN=NAME))
	$(if $(RESULTS_COMMIT),,$(error give the commit that the run signed off, as RESULTS_COMMIT=SHA))
	@rm -rf $(RESULTS_CASE_DIR)
	@mkdir -p $(RESULTS_CASE_DIR)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); slack = report["checks"]["slack"]; \
	  slack["items"] = [item for item in slack["items"] if item["name"] != sys.argv[2]]; json.dump(report, sys.stdout)' \
	  $(RESULTS_SIGNOFF)/report.json setup/shift/SS > $(RESULTS_CASE_DIR)/report_without_item.json
	! $(RESULTS) --ir-shift-log $(RESULTS_IR_SHIFT_LOG) --report $(RESULTS_CASE_DIR)/report_without_item.json \
	  --out $(RESULTS_CASE_DIR)/without_item.rst $(RESULTS_SIGNOFF) > $(RESULTS_CASE_DIR)/without_item.log 2>&1
	grep "^FAIL: report.json has no slack item setup/shift/SS, but shift/SS/sta.tsv has" $(RESULTS_CASE_DIR)/without_item.log
	grep -v "^ir_shift_VSS:" $(RESULTS_IR_SHIFT_LOG) > $(RESULTS_CASE_DIR)/ir_shift_without_vss.log
	! $(RESULTS) --ir-shift-log $(RESULTS_CASE_DIR)/ir_shift_without_vss.log \
	  --out $(RESULTS_CASE_DIR)/without_vss.rst $(RESULTS_SIGNOFF) > $(RESULTS_CASE_DIR)/without_vss.log 2>&1
	grep "^FAIL: .* has no ir_shift_VSS line" $(RESULTS_CASE_DIR)/without_vss.log
	sed 's/^\(ir_shift_VDD: worst drop\) [0-9.]* mV/\1 - mV/' $(RESULTS_IR_SHIFT_LOG) > $(RESULTS_CASE_DIR)/ir_shift_blank_vdd.log
	! $(RESULTS) --ir-shift-log $(RESULTS_CASE_DIR)/ir_shift_blank_vdd.log \
	  --out $(RESULTS_CASE_DIR)/blank_vdd.rst $(RESULTS_SIGNOFF) > $(RESULTS_CASE_DIR)/blank_vdd.log 2>&1
	grep "^FAIL: .*: unparsed or repeated drop line: ir_shift_VDD: worst drop - mV" $(RESULTS_CASE_DIR)/blank_vdd.log
	test ! -e $(RESULTS_CASE_DIR)/without_item.rst -a ! -e $(RESULTS_CASE_DIR)/without_vss.rst \
	  -a ! -e $(RESULTS_CASE_DIR)/blank_vdd.rst
	@echo "results-tables-case: the generator failed on each damaged input and wrote no table"

# Share of the die's DRC windows that the deck has run on, over the output folders of several drc runs (other seeds)
DRC_RUNS ?= $(BUILD)/signoff/$(TOP)
DRC_COVERAGE = $(PYTHON_EXE) checks/drc_coverage.py
DRC_CASE_DIR = $(BUILD)/checks/drc_coverage_case

.PHONY: drc-coverage drc-coverage-case

drc-coverage:
	$(DRC_COVERAGE) $(DRC_RUNS)

# Shows the count failing on a run folder with one window's layout taken out
drc-coverage-case:
	@rm -rf $(DRC_CASE_DIR)
	@mkdir -p $(DRC_CASE_DIR)/drc
	cp $(firstword $(DRC_RUNS))/report.json $(DRC_CASE_DIR)/
	cp $(firstword $(DRC_RUNS))/drc/window*.gds $(DRC_CASE_DIR)/drc/
	rm $(DRC_CASE_DIR)/drc/window0.gds
	! $(DRC_COVERAGE) $(DRC_CASE_DIR)
