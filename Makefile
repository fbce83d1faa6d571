# Issue engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

TOP := issue_engine
CONTEXTS ?= $(shell sed -n "s/.*parameter int CONTEXTS *= *\([0-9]*\).*/\1/p" rtl/issue_engine.sv | head -1)
DESIGN := design.json
SDC := constraints/func.sdc
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/issue_engine.sdc
SIGNOFF_CONFIG := signoff/issue_engine.toml
# A metal-only ECO file on release 1.1 (eco/credit_overflow.eco made release 1.2);
# empty for a base-layer layout, as release 2.0 is
METAL_ECO ?=
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

KIT_DIR := build/kit
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(SYNTH_DIR)/equiv
EARLY_DIR := build/signoff/early
STAMP ?= build/stamp

# The layout's thread count, in one place: flow/settings.tcl. Layout results repeat
# exactly only at one count, so the layout stages run at this count and their stamps
# hold it, whatever THREADS a bench, views or sign-off run is given. A layout at
# another count is asked for by editing that setting, which redoes every stage.
LAYOUT_THREADS := $(shell sed -n 's/^set thread_count \([0-9][0-9]*\).*/\1/p' flow/settings.tcl)
ifeq ($(LAYOUT_THREADS),)
$(error flow/settings.tcl sets no thread_count)
endif

include tools/tools.mk

# Sources from the design description
design_field = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join($(1)))' <$(DESIGN)))
RTL_FILES := $(call design_field,json.load(sys.stdin)["files"])
RTL_INCLUDES := $(call design_field,json.load(sys.stdin)["inc"] or [])
CLOCKS := $(call design_field,c["port"] for c in json.load(sys.stdin)["clocks"])

# Write a stamp that holds the hash of files and settings, and touch it only when the hash changes.
# Stages depend on stamps, so a file whose date changes but whose content does not redoes nothing.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } | sha256sum >$@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Kit set-up
KIT_SOURCES := scripts/kit.sh $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib)

$(STAMP)/kit.sha: FORCE
	$(call content_stamp,$(KIT_SOURCES),$(KIT_DIR))

$(KIT_DIR)/kit.mk: $(STAMP)/kit.sha
	bash scripts/kit.sh $(KIT_DIR)

.PHONY: kit
kit: $(KIT_DIR)/kit.mk

# Synthesis
SYNTH_SETTINGS := $(TOP) CONTEXTS=$(CONTEXTS) $(SYNTH_VTS) $(SYNTH_LEF_TAGS) $(SYNTH_CLOCK_GATE) $(RTL_INCLUDES)

$(STAMP)/synth.sha: $(KIT_DIR)/kit.mk FORCE
	@test -f $(DESIGN) || { echo "synth: $(DESIGN) is missing"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN) lists no files"; exit 1; }
	$(call content_stamp,$(DESIGN) $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES) $(SS_CELL_LIBS) $$(cat $(KIT_DIR)/macro_lib.txt $(KIT_DIR)/macro_lef.txt),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMP)/synth.sha
	@rm -rf $(SYNTH_DIR)/stages
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) >$(SYNTH_DIR)/rtl.f
	@echo "synth: $(TOP) at CONTEXTS=$(CONTEXTS) on $(THREADS) threads"
	@$(call run_synth,$(TOP),$(SYNTH_DIR)/rtl.f,$(SYNTH_DIR),$(SDC))
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/results.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Equivalence of the synthesized netlist with the RTL
$(STAMP)/equiv.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(DESIGN) $(RTL_FILES) $(EQUIV_TOOL_FILES),$(TOP) CONTEXTS=$(CONTEXTS) $(CLOCKS) $(EQUIV_GOLDEN_X))

$(EQUIV_DIR)/pass: $(STAMP)/equiv.sha
	@rm -f $@
	@$(call run_equiv,$(TOP),$(SYNTH_DIR)/rtl.f,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(EQUIV_DIR))
	@touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

# Project checks on the synthesized netlist
.PHONY: check-synth
check-synth: $(SYNTH_NETLIST)
	@status=0; \
	bash scripts/check_withdrawn.sh $(SYNTH_NETLIST) || status=1; \
	python3 scripts/check_size.py $(SYNTH_NETLIST) || status=1; \
	python3 scripts/check_vt.py $(SYNTH_NETLIST) || status=1; \
	python3 scripts/check_gating.py $(SYNTH_NETLIST) || status=1; \
	exit $$status

# Show that each check fails on a bad input
.PHONY: test-checks
test-checks:
	@for check in "bash scripts/check_withdrawn.sh tests/cases/withdrawn_sram.v" \
	              "python3 scripts/check_size.py tests/cases/withdrawn_sram.v" \
	              "python3 scripts/check_vt.py tests/cases/slvt_heavy.v" \
	              "python3 scripts/check_gating.py tests/cases/ungated_flops.v"; do \
	    echo "test-checks: $$check must fail"; \
	    if $$check; then echo "test-checks: FAIL, it passed"; exit 1; fi; \
	done; \
	echo "test-checks: every check failed on its bad input"

# Constraints and taps before routing, on the synthesized netlist
.PHONY: early
early: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(EARLY_DIR)

# Proof that the engine's own queue count stays below the depth, so a result on port 0 is never dropped.
# The tight task bounds the count at 1 and must fail, to show that the proof can fail.
FORMAL_DIR := build/formal

.PHONY: formal
formal:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal: queue depth proof"
	@cd formal && sby -f -d ../$(FORMAL_DIR)/queue_depth_prove queue_depth.sby prove >../$(FORMAL_DIR)/prove.log 2>&1 \
	    || { grep -E 'Assert failed|summary|ERROR' ../$(FORMAL_DIR)/prove.log; echo "formal: FAIL, the proof did not pass"; exit 1; }
	@grep -E 'summary: successful proof' $(FORMAL_DIR)/prove.log
	@echo "formal: the same proof with the count bounded at 1 must fail"
	@cd formal && if sby -f -d ../$(FORMAL_DIR)/queue_depth_tight queue_depth.sby tight >../$(FORMAL_DIR)/tight.log 2>&1; then \
	    echo "formal: FAIL, the tight bound passed"; exit 1; fi
	@grep -q 'Assert failed' $(FORMAL_DIR)/tight.log || { echo "formal: FAIL, the tight run failed without a counterexample"; exit 1; }
	@grep -E 'failed assertion' $(FORMAL_DIR)/tight.log
	@echo "formal: pass"

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Project sign-off scripts
.PHONY: signoff-scripts
signoff-scripts:
	GATE_SIM=$(abspath $(GATE_SIM)) PNR_SHELL=$(PNR_SHELL) SIM_FOURSTATE="$(SIM_FOURSTATE)" RTL_FILES="$(RTL_FILES)" \
	    SPARE_START_DEF=$(SPARE_START_DEF) SPARE_MAP_ECO=$(SPARE_MAP_ECO) \
	    THREADS=$(THREADS) bash scripts/signoff_scripts.sh

# Simulation, layout and protocol models
include $(wildcard tb/tb.mk flow/flow.mk model/model.mk)
include flow/handoff.mk
include flow/release_1_0.mk
include flow/release_1_1.mk
include flow/release_1_2.mk
ifneq ($(METAL_ECO),)
include flow/metal_eco.mk
endif

# The bench's latency run on the RTL at core periods around 1.111 ns, with the
# peaks of its queue-depth passes (runs/latency_phase.txt is this target's output)
.PHONY: latency-phase
latency-phase: $(TB_DIR)/verilator/$(TB_TOP)
	bash scripts/latency_phase.sh $<

# Every bench run on the RTL at 21 core periods around each speed grade's
# period, fabric clock fixed: every run must pass and every figure in cycles
# must match its value at 1.111 ns. BENCH_PHASE_TABLE=runs/bench_phase.txt
# writes the committed table.
BENCH_PHASE_TABLE ?= build/bench_phase/table.txt
BENCH_PHASE_FLAGS ?=
BENCH_PHASE_JOBS ?= $(shell nproc)
.PHONY: bench-phase
bench-phase: $(TB_DIR)/verilator/$(TB_TOP)
	@mkdir -p $(dir $(BENCH_PHASE_TABLE))
	python3 scripts/bench_phase.py $< --runs "$(TB_RUNS)" --jobs $(BENCH_PHASE_JOBS) --logs build/bench_phase/logs \
	    --table $(BENCH_PHASE_TABLE) --commit "$$(bash scripts/source_commit.sh $(RTL_FILES) $(TB_FILES) $(TB_MODELS))" $(BENCH_PHASE_FLAGS)

# The latency run's queue-depth checks against releases moved off their place:
# each must fail with its own message, and a move of whole frames must pass
.PHONY: test-queue-checks
test-queue-checks: $(TB_DIR)/verilator/$(TB_TOP)
	bash scripts/queue_check_spoil.sh $<

# Whole sign-off: layout to GDS, the sign-off command on every check, then the project's scripts
.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/8_final.rpt release-1.2
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/run.log || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

.PHONY: help
help:
	@echo "make kit          macro lists without the withdrawn SRAM, in $(KIT_DIR)"
	@echo "make synth        synthesis at CONTEXTS=$(CONTEXTS), netlist in $(SYNTH_NETLIST)"
	@echo "make equiv        equivalence of the synthesized netlist with the RTL"
	@echo "make check-synth  size, macro, withdrawn-shape, SLVT and gating checks on the netlist"
	@echo "make test-checks  each of those checks failing on a bad input"
	@echo "make early        sign-off's constraint checks on the synthesized netlist"
	@echo "Stages are redone when the content of their inputs changes. Tools are called as tools/tools.mk says."
