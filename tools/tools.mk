# Tool calls

# Threads for every tool run
THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VTS ?= RVT LVT
SYNTH_LEF_TAGS ?= R L
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT) tools/tools.mk

# Cell libraries at the slow corner, RVT first for the units
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Run synthesis: top, file list, output folder, constraints
define run_synth
SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_OUT=$(3) SYNTH_SDC=$(4) SYNTH_INCLUDES="$(RTL_INCLUDES)" \
SYNTH_CELL_LIBS="$(strip $(SS_CELL_LIBS))" SYNTH_LEF_TAGS="$(SYNTH_LEF_TAGS)" \
SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) KIT_DIR=$(KIT_DIR) CONTEXTS=$(CONTEXTS) THREADS=$(THREADS) \
$(SYNTH) --run-record $(3)/run-record.json $(SYNTH_SCRIPT) >$(3)/synth.log 2>&1 \
    || { tail -20 $(3)/synth.log; exit 1; }
endef

# Equivalence check of a netlist against the RTL
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_WALL_S ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_TOOL_FILES := $(EQUIV_SCRIPT) tools/tools.mk

# Run the check: top, file list, netlist, stages, output folder
define run_equiv
EQUIV_CELL_LIBS="$(strip $(SS_CELL_LIBS))" EQUIV_CLOCKS="$(CLOCKS)" EQUIV_INCLUDES="$(RTL_INCLUDES)" KIT_DIR=$(KIT_DIR) CONTEXTS=$(CONTEXTS) \
THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_GOLDEN_X=$(EQUIV_GOLDEN_X) REF_TOOL=$(SYNTH) EQUIV=$(EQUIV) \
bash $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5)
endef

# Place and route, and the open tools beside it
# Layout stages run at the layout's own count (LAYOUT_THREADS, from flow/settings.tcl)
PNR := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
# Hold repair in the routed ECO: laypnr's repair_timing pads ends that meet the
# hold margin narrowly unless told to repair only the ends that miss it
PNR_HOLD_FLAGS := -hold_missed_only
OPENROAD := openroad -threads $(THREADS) -no_splash -exit
STA := sta -threads $(THREADS) -no_splash -exit

# Simulation
SIM := poppy sim
SIM_VERILATE := poppy verilate

# Sign-off
SIGNOFF := signoff

# Targets under the tools' own names
.PHONY: eqcheck
eqcheck: equiv

# Gate-level simulation for the project's own scripts
GATE_SIM := tools/gate_sim.sh
PNR_SHELL := laypnr

# Layout viewer for the GDS merge
KLAYOUT := klayout
