# Tools and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(shell $(SYNTH) --version | head -1; $(PNR) --version | head -1; $(SIM) --version | head -1; $(EQUIV) --version | head -1)

# ASAP7 kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_256x32

# Slow-corner Liberty, standard cells first because the first file sets the time unit (ps)
SYNTH_VT ?= RVT LVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SYNTH_MACRO_LIBS = $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
SYNTH_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_ENV = SYNTH_TOP='$(TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_RTL='$(RTL_FILES)' SYNTH_INCLUDE='$(RTL_INCLUDE)' \
            SYNTH_PARAMETERS='$(RTL_PARAMETERS)' SYNTH_SDC='$(SDC_FUNC)' SYNTH_LIBS='$(SYNTH_LIBS)' \
            SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_THREADS='$(THREADS)' SYNTH_ASYNC_FLOPS='$(ASYNC_FLOPS)' \
            PLATFORM_DIR='$(PLATFORM_DIR)'
SYNTH_CMD = $(SYNTH_ENV) $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Equivalence: the RTL as a reference, then the job of tools/eqcheck.job against one netlist
EQUIV_REF_CMD = $(SYNTH) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
                $(foreach dir,$(RTL_INCLUDE),-I $(dir)) $(foreach parameter,$(RTL_PARAMETERS),-G $(parameter)) \
                --remove-port scan_out --findings $(1)/ref.found -o $(1)/ref.v $(RTL_FILES)
EQUIV_NETLIST_CMD = python3 tools/eqcheck_netlist.py --top $(TOP) --port scan_out \
                    $(foreach vt,R L SL,--drop-cell TAPCELL_ASAP7_75t_$(vt)) $(1) $(2)
EQUIV_JOB := tools/eqcheck.job
EQUIV_FILES := $(EQUIV_JOB) tools/eqcheck_netlist.py
EQUIV_CLOCKS := fclk rclk sclk
EQUIV_WALL_S := 3600
EQUIV_JOB_CMD = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" \
                -e "s|@CLOCKS@|$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)|" -e 's|@THREADS@|$(THREADS)|' \
                -e 's|@WALL@|$(EQUIV_WALL_S)|' $(EQUIV_JOB) | sed -e 's|,\]|]|g' > $(1)
EQUIV_CMD = (cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml)

# Place and route: runs one script of the flow and exits, non-zero on any error in it
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM_CMD = $(SIM) sim --threads $(THREADS) --top $(1) $(2)
