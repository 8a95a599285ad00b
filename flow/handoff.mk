# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
# The routed database of the stage that the final layout is copied from
HANDOFF_SOURCE_DB := $(PORT_HOLD_DB:.def=.odb)
HANDOFF_PIN_ORDER ?= flow/pins/$(TOP)_north_pins.csv

HANDOFF_DB := $(HANDOFF_DIR)/$(TOP).odb
HANDOFF_DEF := $(HANDOFF_DIR)/$(TOP).def
HANDOFF_GDS := $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(TOP).v
HANDOFF_SPEF_MAX := $(HANDOFF_DIR)/$(TOP).max.spef
HANDOFF_SPEF_MIN := $(HANDOFF_DIR)/$(TOP).min.spef
HANDOFF_LIBERTY_SS := $(HANDOFF_DIR)/$(TOP)_func_ss.lib
HANDOFF_LIBERTY_FF := $(HANDOFF_DIR)/$(TOP)_func_ff.lib
HANDOFF_SDC := $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(SDC_FILES)))
HANDOFF_PINS := $(HANDOFF_DIR)/$(notdir $(HANDOFF_PIN_ORDER))
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt
HANDOFF_VIEWS := $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF_MAX) \
                 $(HANDOFF_SPEF_MIN) $(HANDOFF_LIBERTY_SS) $(HANDOFF_LIBERTY_FF) $(HANDOFF_SDC) $(HANDOFF_PINS)

# The timing models are written from the functional constraints without their driving cells, which some timers count
# into every arc of a model. The top drives the block's inputs with its own cells.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/$(TOP)_func_model.sdc

HANDOFF_ENV = BUILD_DIR='$(abspath $(BUILD))' THREADS='$(THREADS)' PLATFORM_DIR='$(PLATFORM_DIR)'

.PHONY: handoff check-views check-views-case

handoff: $(HANDOFF_MANIFEST)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views and the manifest in $(HANDOFF_DIR)"

# Copies of the final layout
# The router's database is readable by the router alone, so the routed DEF goes beside it for other tools.
$(HANDOFF_DB): $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE_DB) $@

$(HANDOFF_DEF) $(HANDOFF_NETLIST): $(HANDOFF_DIR)/%: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$* $@

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Parasitics at maximum and minimum RC
# The kit has one set of extraction rules, with one corner, so both files hold the same extraction of the final
# layout, under the names that a top's timing at two RC corners expects.
$(HANDOFF_SPEF_MAX) $(HANDOFF_SPEF_MIN): $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(TOP).spef $@

# Constraints of each mode
$(HANDOFF_SDC): $(HANDOFF_DIR)/sdc/%: flow/sdc/%
	@mkdir -p $(@D)
	cp $< $@

# North pin order
$(HANDOFF_PINS): $(wildcard $(HANDOFF_PIN_ORDER))
	@test -f $(HANDOFF_PIN_ORDER) || { echo "handoff: FAIL, the pin order $(HANDOFF_PIN_ORDER) does not exist" >&2; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_PIN_ORDER) $@

# LEF abstract, with the M8 and M9 supply straps as its power pins
$(HANDOFF_LEF): $(FINAL_DEF) flow/scripts/handoff_abstract.tcl $(FLOW_SETTINGS)
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: LEF abstract"
	@start=$$(date +%s); HANDOFF_DB='$(abspath $(HANDOFF_SOURCE_DB))' HANDOFF_LEF='$(abspath $@)' $(HANDOFF_ENV) \
	  $(PNR_RUN) flow/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }; \
	  grep "^Supply pin\|^Wrote" $(HANDOFF_WORK)/abstract.log; echo "handoff: LEF abstract in $$(( $$(date +%s) - start )) s"

$(HANDOFF_MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# Timing models of the functional mode, one corner a session
# Some timers give a fast model written beside the slow corner the slow clock-to-output delays.
define timing_model
$(1): $(FINAL_DEF) $(HANDOFF_MODEL_SDC) flow/scripts/handoff_timing_model.tcl $(FLOW_SETTINGS)
	$$(if $$(PNR_RUN),,$$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff: timing model at the $(2) corner"
	@start=$$$$(date +%s); HANDOFF_DB='$$(abspath $(HANDOFF_SOURCE_DB))' HANDOFF_SPEF='$$(abspath $(FINAL_DIR)/$(TOP).spef)' \
	  HANDOFF_SDC='$$(abspath $(HANDOFF_MODEL_SDC))' HANDOFF_LIBERTY='$$(abspath $$@)' HANDOFF_CORNER=$(2) $$(HANDOFF_ENV) \
	  $$(PNR_RUN) flow/scripts/handoff_timing_model.tcl > $(HANDOFF_WORK)/model_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(2).log; rm -f $$@; exit 1; }; \
	  grep "^worst slack\|^Wrote" $(HANDOFF_WORK)/model_$(2).log; \
	  echo "handoff: timing model at the $(2) corner in $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call timing_model,$(HANDOFF_LIBERTY_SS),slow))
$(eval $(call timing_model,$(HANDOFF_LIBERTY_FF),fast))

# Manifest: the commit of the checkout and the SHA-256 sum of every view
# The lines below the comments are in the form that 'sha256sum -c' reads in the hand-off folder.
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	@echo "handoff: manifest"
	@commit=$$(git rev-parse HEAD); \
	{ echo "# $(TOP) hand-off views"; \
	  echo "# commit $$commit"; \
	  git status --porcelain | sed 's/^/# uncommitted: /'; \
	  echo "# layout: $(HANDOFF_SOURCE_DB), written $$(date -u -r $(HANDOFF_SOURCE_DB) '+%Y-%m-%d %H:%M UTC')"; \
	  echo "# $(notdir $(HANDOFF_SPEF_MAX)) and $(notdir $(HANDOFF_SPEF_MIN)) are one extraction, since the kit has one set of RC rules"; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); } > $@.new
	@mv $@.new $@
	@grep -c "^[0-9a-f]\{64\} " $@ | sed 's/^/handoff: manifest lists /; s/$$/ files/'

# Checks of the views: the LEF against the DEF, the models' pins against the netlist's ports, and the models' port
# timing against flat timing of the same layout and parasitics
VIEWS_DIR := $(HANDOFF_WORK)/check
VIEWS_CHECK = python3 checks/check_views.py
VIEWS_TIMING = VIEWS_DB='$(abspath $(HANDOFF_DB))' VIEWS_SPEF='$(abspath $(HANDOFF_SPEF_MAX))' \
               VIEWS_SDC='$(abspath $(HANDOFF_MODEL_SDC))' VIEWS_WRAPPER='$(abspath $(VIEWS_DIR))/wrapper.v' \
               $(HANDOFF_ENV) $(PNR_RUN) checks/check_views.tcl

$(VIEWS_DIR)/wrapper.v: $(HANDOFF_NETLIST) checks/check_views.py
	@mkdir -p $(@D)
	@$(VIEWS_CHECK) wrapper --top $(TOP) --out $@ $<

$(VIEWS_DIR)/flat_%.txt: $(HANDOFF_DB) $(HANDOFF_SPEF_MAX) $(HANDOFF_MODEL_SDC) checks/check_views.tcl $(FLOW_SETTINGS)
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	@mkdir -p $(@D)
	@start=$$(date +%s); VIEWS_SIDE=flat VIEWS_CORNER=$(if $(filter ss,$*),slow,fast) VIEWS_FIGURES='$(abspath $@)' $(VIEWS_TIMING) \
	  > $(VIEWS_DIR)/flat_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/flat_$*.log; rm -f $@; exit 1; }; \
	  echo "check-views: flat timing at the $* corner in $$(( $$(date +%s) - start )) s"

$(VIEWS_DIR)/model_%.txt: $(HANDOFF_DIR)/$(TOP)_func_%.lib $(VIEWS_DIR)/wrapper.v $(HANDOFF_MODEL_SDC) checks/check_views.tcl
	$(if $(PNR_RUN),,$(error tools/tools.mk must define PNR_RUN, the router's command that runs a script and exits))
	@mkdir -p $(@D)
	@VIEWS_SIDE=model VIEWS_CORNER=$(if $(filter ss,$*),slow,fast) VIEWS_LIBERTY='$(abspath $<)' VIEWS_FIGURES='$(abspath $@)' \
	  $(VIEWS_TIMING) > $(VIEWS_DIR)/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/model_$*.log; rm -f $@; exit 1; }

check-views: $(HANDOFF_LEF) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBERTY_SS) $(HANDOFF_LIBERTY_FF) \
             $(VIEWS_DIR)/flat_ss.txt $(VIEWS_DIR)/flat_ff.txt $(VIEWS_DIR)/model_ss.txt $(VIEWS_DIR)/model_ff.txt
	@failed=""; \
	$(VIEWS_CHECK) lef --lef $(HANDOFF_LEF) --top $(TOP) $(HANDOFF_DEF) || failed="$$failed lef"; \
	$(VIEWS_CHECK) pins --liberty $(HANDOFF_LIBERTY_SS) --liberty $(HANDOFF_LIBERTY_FF) --top $(TOP) $(HANDOFF_NETLIST) \
	  || failed="$$failed pins"; \
	$(VIEWS_CHECK) timing --corner SS $(VIEWS_DIR)/flat_ss.txt $(VIEWS_DIR)/model_ss.txt \
	  --corner FF $(VIEWS_DIR)/flat_ff.txt $(VIEWS_DIR)/model_ff.txt || failed="$$failed timing"; \
	if [ -n "$$failed" ]; then echo "check-views: FAIL:$$failed"; exit 1; fi; \
	echo "check-views: PASS, the LEF, Liberty and netlist views agree with the layout"

# Shows the check failing on a LEF with one north pin moved 0.144 um along the edge, and on an SS model whose setup
# time at cluster0_arvalid is 20 ps larger
VIEWS_CASE := tests/cases/check_views_bad_view.py

check-views-case: $(HANDOFF_LEF) $(HANDOFF_DEF) $(HANDOFF_LIBERTY_SS) $(VIEWS_DIR)/wrapper.v $(VIEWS_DIR)/flat_ss.txt
	@mkdir -p $(VIEWS_DIR)/case
	@python3 $(VIEWS_CASE) lef --pin 'ddr_wdata[3]' --dx 0.144 $(HANDOFF_LEF) $(VIEWS_DIR)/case/pin_moved.lef
	@! $(VIEWS_CHECK) lef --lef $(VIEWS_DIR)/case/pin_moved.lef --top $(TOP) $(HANDOFF_DEF) > $(VIEWS_DIR)/case/lef.txt
	@grep "^FAIL" $(VIEWS_DIR)/case/lef.txt
	@python3 $(VIEWS_CASE) liberty --pin cluster0_arvalid --timing-type setup_rising --add 20 $(HANDOFF_LIBERTY_SS) \
	  $(VIEWS_DIR)/case/arc_changed.lib
	@VIEWS_SIDE=model VIEWS_CORNER=slow VIEWS_LIBERTY='$(abspath $(VIEWS_DIR))/case/arc_changed.lib' \
	  VIEWS_FIGURES='$(abspath $(VIEWS_DIR))/case/model_ss.txt' $(VIEWS_TIMING) > $(VIEWS_DIR)/case/model_ss.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/case/model_ss.log; exit 1; }
	@! $(VIEWS_CHECK) timing --corner SS $(VIEWS_DIR)/flat_ss.txt $(VIEWS_DIR)/case/model_ss.txt > $(VIEWS_DIR)/case/timing.txt
	@grep "^FAIL" $(VIEWS_DIR)/case/timing.txt
	@echo "check-views-case: the check failed on both bad views"

clean::
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
