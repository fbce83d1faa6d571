# Layout flow

LAYOUT_DIR ?= build/layout
ECO_SPEF_DIR ?=
LAYOUT_SDC := constraints/issue_engine.sdc
LAYOUT_COMMON := flow/lib.tcl flow/settings.tcl $(SDC_FILES) $(KIT_DIR)/macro_lef.txt $(KIT_DIR)/macro_lib.txt
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
    MACRO_LEF_LIST=$(KIT_DIR)/macro_lef.txt MACRO_LIB_LIST=$(KIT_DIR)/macro_lib.txt ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
    HOLD_REPAIR_FLAGS="$(PNR_HOLD_FLAGS)"

# Run one stage script and keep its log
define layout_stage
@mkdir -p $(LAYOUT_DIR)
@echo "layout: $(1)"
@$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl >/dev/null 2>&1 \
    || { grep -E 'FAIL|rror' $(LAYOUT_DIR)/$(1).log | tail -20; echo "layout: $(1) failed, see $(LAYOUT_DIR)/$(1).log"; exit 1; }
@grep -E '^(floorplan|spares|scan_swap|scan_stitch|place_checks|clock_tree|tap_cells|power_grid|[0-9]_[a-z_]+):' $(LAYOUT_DIR)/$(1).log | tail -12 || true
endef

# Stage inputs, by content
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl flow/pins.txt flow/tap_cells.tcl flow/power_grid.tcl flow/scan_swap.tcl
GLOBAL_PLACE_SCRIPTS := flow/global_place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/place_checks.tcl
SPARE_SCRIPTS := flow/spares.tcl flow/spare_plan.tcl
CLOCK_TREE_SCRIPTS := flow/clock_tree.tcl flow/scan_restitch.tcl flow/scan_procs.tcl

$(STAMP)/layout_floorplan.sha: $(SYNTH_NETLIST) $(KIT_DIR)/kit.mk FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS),$(LAYOUT_THREADS))

$(STAMP)/layout_global_place.sha: FORCE
	$(call content_stamp,$(GLOBAL_PLACE_SCRIPTS),$(LAYOUT_THREADS))

$(STAMP)/layout_spares.sha: FORCE
	$(call content_stamp,$(SPARE_SCRIPTS),$(LAYOUT_THREADS))

$(STAMP)/layout_clock_tree.sha: FORCE
	$(call content_stamp,$(CLOCK_TREE_SCRIPTS),$(LAYOUT_THREADS))

$(STAMP)/layout_%.sha: FORCE
	$(call content_stamp,flow/$*.tcl,$(LAYOUT_THREADS) $(PNR_HOLD_FLAGS))

# Stages, each from the database of the one before
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMP)/layout_floorplan.sha
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_global_place.odb: $(LAYOUT_DIR)/1_floorplan.odb $(STAMP)/layout_global_place.sha
	$(call layout_stage,2_global_place,global_place)

$(LAYOUT_DIR)/3_detail_place.odb: $(LAYOUT_DIR)/2_global_place.odb $(STAMP)/layout_detail_place.sha
	$(call layout_stage,3_detail_place,detail_place)

$(LAYOUT_DIR)/3_spares.odb: $(LAYOUT_DIR)/3_detail_place.odb $(STAMP)/layout_spares.sha
	$(call layout_stage,3_spares,spares)

$(LAYOUT_DIR)/4_clock_tree.odb: $(LAYOUT_DIR)/3_spares.odb $(STAMP)/layout_clock_tree.sha
	$(call layout_stage,4_clock_tree,clock_tree)

$(LAYOUT_DIR)/5_global_route.odb: $(LAYOUT_DIR)/4_clock_tree.odb $(STAMP)/layout_global_route.sha
	$(call layout_stage,5_global_route,global_route)

$(LAYOUT_DIR)/6_detail_route.odb: $(LAYOUT_DIR)/5_global_route.odb $(STAMP)/layout_detail_route.sha
	$(call layout_stage,6_detail_route,detail_route)

# Extract a routed DEF: DEF, SPEF
# The open tool extracts, because the router's own extraction read about 14%
# less capacitance than sign-off's on the same DEF (runs/signoff_h.rst).
define layout_extract
@echo "layout: extraction of $(1)"
@EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) MACRO_LEF_LIST=$(KIT_DIR)/macro_lef.txt \
    $(OPENROAD) flow/extract.tcl >$(2:.spef=_extract.log) 2>&1 \
    || { tail -20 $(2:.spef=_extract.log); echo "layout: extraction of $(1) failed"; exit 1; }
@grep -E '^extract:' $(2:.spef=_extract.log)
endef

$(LAYOUT_DIR)/6_detail_route.def: $(LAYOUT_DIR)/6_detail_route.odb ;

$(LAYOUT_DIR)/6_detail_route.spef: $(LAYOUT_DIR)/6_detail_route.def $(STAMP)/layout_extract.sha
	$(call layout_extract,$(LAYOUT_DIR)/6_detail_route.def,$@)

# Routed ECO, on sign-off's parasitics where ECO_SPEF_DIR holds them
$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_detail_route.odb $(LAYOUT_DIR)/6_detail_route.spef $(STAMP)/layout_eco.sha
	$(call layout_stage,6_eco,eco)

$(LAYOUT_DIR)/7_fill.odb: $(LAYOUT_DIR)/6_eco.odb $(STAMP)/layout_fill.sha
	$(call layout_stage,7_fill,fill)

# Final layout of a base-layer release; a metal-only ECO makes it in flow/metal_eco.mk
ifeq ($(METAL_ECO),)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/7_fill.odb flow/gds_merge.py
	@test -n "$(KLAYOUT)" || { echo "layout: no KLAYOUT in tools/tools.mk for the GDS merge"; exit 1; }
	@echo "layout: GDS"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(LAYOUT_DIR)/7_fill.def -rd gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs=$(KIT_DIR)/macro_lef.txt \
	    >$(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -2 $(LAYOUT_DIR)/gds.log

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/7_fill.odb $(LAYOUT_DIR)/final.gds $(STAMP)/layout_final.sha
	$(call layout_stage,8_final,final)
endif

$(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.def $(STAMP)/layout_extract.sha
	$(call layout_extract,$(LAYOUT_DIR)/final.def,$@)

$(LAYOUT_DIR)/8_final.rpt: $(LAYOUT_DIR)/final.spef $(STAMP)/layout_final_report.sha
	$(call layout_stage,8_final_report,final_report)

.PHONY: floorplan place detail-place spares cts route eco gds layout
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_global_place.odb
detail-place: $(LAYOUT_DIR)/3_detail_place.odb
spares: $(LAYOUT_DIR)/3_spares.odb
cts: $(LAYOUT_DIR)/4_clock_tree.odb
route: $(LAYOUT_DIR)/6_detail_route.odb
eco: $(LAYOUT_DIR)/6_eco.odb
gds: $(LAYOUT_DIR)/final.gds
layout: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/8_final.rpt

# Floorplan and scan targets on the placed design
LAYOUT_CHECK_DB ?= $(LAYOUT_DIR)/2_global_place.odb

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(LAYOUT_CHECK_DB)
	@status=0; $(LAYOUT_ENV) LAYOUT_ODB=$(LAYOUT_CHECK_DB) $(PNR) -log $(LAYOUT_DIR)/check_floorplan.log \
	    scripts/check_floorplan.tcl >/dev/null 2>&1 || status=$$?; \
	grep -E '^check_floorplan' $(LAYOUT_DIR)/check_floorplan.log; \
	grep -q '^check_floorplan: all checks pass' $(LAYOUT_DIR)/check_floorplan.log && exit $$status; \
	echo "check_floorplan: failed (status $$status)"; exit 1

test-check-floorplan: $(LAYOUT_DIR)/2_global_place.odb
	@echo "test-check-floorplan: spoiling a copy of the placed design"
	@$(LAYOUT_ENV) LAYOUT_ODB=$(LAYOUT_DIR)/2_global_place.odb SPOILED_ODB=$(LAYOUT_DIR)/spoiled.odb \
	    $(PNR) scripts/check_floorplan_spoil.tcl 2>&1 | grep -E '^check_floorplan_spoil'
	@if $(MAKE) --no-print-directory check-floorplan LAYOUT_CHECK_DB=$(LAYOUT_DIR)/spoiled.odb; then \
	    echo "test-check-floorplan: FAIL, the check passed a spoiled design"; exit 1; \
	else \
	    echo "test-check-floorplan: the check failed on the spoiled design, as it must"; \
	fi

# Layout picture
LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/final.def

.PHONY: picture
picture: $(LAYOUT_PICTURE_DEF)
	@QT_QPA_PLATFORM=offscreen MACRO_LEF_LIST=$(KIT_DIR)/macro_lef.txt PICTURE_DEF=$(LAYOUT_PICTURE_DEF) \
	    PICTURE_PNG=$(LAYOUT_DIR)/$(TOP).png $(OPENROAD) scripts/picture.tcl 2>&1 | grep -E '^picture'

# Floorplan picture: outline, macros, fences, cells coloured by unit and pins by neighbour,
# and with PICTURE_NETS (a file of net names) those nets' wires in red
PICTURE_NETS ?=
.PHONY: floorplan-picture
floorplan-picture: $(LAYOUT_PICTURE_DEF)
	@python3 scripts/floorplan_picture.py $(LAYOUT_PICTURE_DEF) $(LAYOUT_DIR)/floorplan.png $(if $(PICTURE_NETS),--nets $(PICTURE_NETS))

# Views that the stages write beside their databases
$(LAYOUT_DIR)/2_global_place.def: $(LAYOUT_DIR)/2_global_place.odb ;
$(LAYOUT_DIR)/3_detail_place.def: $(LAYOUT_DIR)/3_detail_place.odb ;
$(LAYOUT_DIR)/3_spares.def: $(LAYOUT_DIR)/3_spares.odb ;
$(LAYOUT_DIR)/7_fill.def: $(LAYOUT_DIR)/7_fill.odb ;

# Functional mode timing of one stage, LAYOUT_STAGE=3_detail_place for instance
LAYOUT_STAGE ?= 3_detail_place

.PHONY: timing-func
timing-func: $(LAYOUT_DIR)/$(LAYOUT_STAGE).odb
	@$(LAYOUT_ENV) LAYOUT_STAGE=$(LAYOUT_STAGE) $(PNR) -log $(LAYOUT_DIR)/$(LAYOUT_STAGE)_func.log flow/func_timing.tcl >/dev/null 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/$(LAYOUT_STAGE)_func.log; exit 1; }
	@grep -E '_func:' $(LAYOUT_DIR)/$(LAYOUT_STAGE)_func.log

# Netlist of the placed design, for the equivalence check in CI
$(LAYOUT_DIR)/2_global_place.v: $(LAYOUT_DIR)/2_global_place.odb flow/write_netlist.tcl
	@$(LAYOUT_ENV) LAYOUT_STAGE=2_global_place $(PNR) -log $(LAYOUT_DIR)/2_global_place_netlist.log flow/write_netlist.tcl >/dev/null 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/2_global_place_netlist.log; exit 1; }
	@grep -E '^write_netlist' $(LAYOUT_DIR)/2_global_place_netlist.log

.PHONY: equiv-place
equiv-place: $(LAYOUT_DIR)/2_global_place.v $(SYNTH_NETLIST)
	@$(call run_equiv,$(TOP),$(SYNTH_DIR)/rtl.f,$(LAYOUT_DIR)/2_global_place.v,$(SYNTH_DIR)/stages,$(LAYOUT_DIR)/equiv)

# Spare cell map: groups by unit and place, count and area; fails on a floating
# spare input, a unit or fence without a group, or a register beyond the reach
# and, with SPARE_MAP_ECO, checks the spares that metal-only ECO files use
SPARE_MAP_DEF ?= $(LAYOUT_DIR)/final.def
SPARE_START_DEF ?= $(LAYOUT_DIR)/3_spares.def
SPARE_MAP_ECO ?=

.PHONY: spare-map test-spare-map
spare-map:
	@test -f $(SPARE_MAP_DEF) || { echo "spare-map: no $(SPARE_MAP_DEF); lay the block out first"; exit 1; }
	@python3 scripts/spare_map.py $(SPARE_MAP_DEF) --start $(SPARE_START_DEF) $(addprefix --eco ,$(SPARE_MAP_ECO)) \
	    --report $(LAYOUT_DIR)/spare_map.txt | grep -vE '^spare_map: (spare_|group +x_um)'

# The map passes the good test layout, and the used one with its ECO file, and
# fails each spoiled one with its own message
SPARE_CASES := float driven unit fence far name moved unlisted eco_float eco_mismatch
SPARE_CASE_ECO := tests/cases/spares_eco.eco

test-spare-map:
	@python3 scripts/spare_map.py tests/cases/spares_good.def --reach 35 --start tests/cases/spares_good.def >/dev/null \
	    || { echo "test-spare-map: FAIL, the map failed the good layout"; exit 1; }
	@echo "test-spare-map: the good layout passes"
	@python3 scripts/spare_map.py tests/cases/spares_used.def --reach 35 --start tests/cases/spares_good.def \
	    --eco $(SPARE_CASE_ECO) >/dev/null \
	    || { echo "test-spare-map: FAIL, the map failed the used layout with $(SPARE_CASE_ECO)"; exit 1; }
	@echo "test-spare-map: the used layout passes with $(SPARE_CASE_ECO)"
	@if python3 scripts/spare_map.py tests/cases/spares_used.def --reach 35 >/dev/null; then \
	    echo "test-spare-map: FAIL, the map passed the used layout without an ECO file"; exit 1; fi
	@echo "test-spare-map: the used layout fails without an ECO file, as it must"
	@failed=0; \
	for case in $(SPARE_CASES); do \
	    log=$$(mktemp); \
	    start=; [ $$case = moved ] && start="--start tests/cases/spares_good.def"; \
	    eco=; case $$case in unlisted|eco_*) eco="--eco $(SPARE_CASE_ECO)";; esac; \
	    if python3 scripts/spare_map.py tests/cases/spares_$$case.def --reach 35 $$start $$eco >$$log 2>&1; then \
	        echo "test-spare-map: FAIL, the map passed spares_$$case.def"; failed=1; \
	    elif grep -qE -f tests/cases/spares_$$case.expected $$log; then \
	        echo "test-spare-map: spares_$$case.def failed the map, as it must: $$(grep -E -f tests/cases/spares_$$case.expected $$log | head -1)"; \
	    else \
	        echo "test-spare-map: FAIL, spares_$$case.def failed for another reason"; cat $$log; failed=1; \
	    fi; \
	    rm -f $$log; \
	done; \
	exit $$failed

# Leakage of the spare cells against the block's, at the slow corner, from the final netlist
SPARE_LEAKAGE_NETLIST ?= $(LAYOUT_DIR)/final.v

.PHONY: spare-leakage
spare-leakage:
	@test -f $(SPARE_LEAKAGE_NETLIST) || { echo "spare-leakage: no $(SPARE_LEAKAGE_NETLIST)"; exit 1; }
	@SPARE_LIBS="$(SS_CELL_LIBS) $$(grep -E 'fakeram(7_64x256|_256x128)\.lib' $(KIT_DIR)/macro_lib.txt | tr '\n' ' ')" \
	    SPARE_NETLIST=$(SPARE_LEAKAGE_NETLIST) $(STA) scripts/spare_leakage.tcl 2>&1 | tee $(LAYOUT_DIR)/spare_leakage.log | grep -E '^(spare_leakage|FIGURE)'
	@grep -q '^FIGURE spare_leakage_uw' $(LAYOUT_DIR)/spare_leakage.log

# Coarse gate enables at their own clock arrival, and the check failing on a
# clock too fast for any enable
.PHONY: gate-enables test-gate-enables
gate-enables:
	@python3 scripts/gate_enables.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(LAYOUT_SDC) --out build/checks/gate_enables

test-gate-enables:
	@if python3 scripts/gate_enables.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef tests/cases/gate_enables_tight.sdc \
	        --out build/checks/gate_enables_tight >build/checks/gate_enables_tight.log 2>&1; then \
	    echo "test-gate-enables: FAIL, the check passed a 150 ps clock"; exit 1; \
	fi
	@grep -m1 'an enable misses setup' build/checks/gate_enables_tight.log \
	    || { echo "test-gate-enables: FAIL, the check failed for another reason"; tail -5 build/checks/gate_enables_tight.log; exit 1; }
	@echo "test-gate-enables: the check failed on a 150 ps clock, as it must"
