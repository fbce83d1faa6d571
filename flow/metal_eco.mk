# Metal-only ECO on release 1.1's final layout
#
# With METAL_ECO set, the final layout is release 1.1's, rebuilt from its
# commit, with the ECO file's spare cells connected and its changed nets
# routed again. No cell is added, moved, resized or removed. With METAL_ECO
# empty, the base-layer flow of flow/flow.mk makes the final layout instead.

ECO_START_DEF := $(RELEASE_1_1_LAYOUT)/final.def
ECO_START_SPARES := $(RELEASE_1_1_LAYOUT)/3_spares.def
ECO_CASES := $(wildcard tests/cases/eco_*.eco)
ECO_ENV := $(LAYOUT_ENV) ECO_START_DEF=$(ECO_START_DEF) ECO_FILE=$(METAL_ECO)

# The spare map checks the final layout against release 1.1's spare stage,
# with the spares that the ECO file puts to use
SPARE_START_DEF = $(ECO_START_SPARES)
SPARE_MAP_ECO = $(METAL_ECO)

# Stage inputs, by content
$(STAMP)/metal_eco_connect.sha: release-1.1 FORCE
	$(call content_stamp,$(ECO_START_DEF) $(METAL_ECO) flow/metal_eco.tcl $(LAYOUT_COMMON),$(LAYOUT_THREADS))

$(STAMP)/metal_eco_route.sha: FORCE
	$(call content_stamp,scripts/def_freeze.py flow/metal_route.tcl scripts/def_splice.py,$(LAYOUT_THREADS))

$(STAMP)/metal_eco_final.sha: FORCE
	$(call content_stamp,flow/metal_final.tcl,$(LAYOUT_THREADS))

# Connect the spares and drop the changed nets' wires
$(LAYOUT_DIR)/9_eco_connect.def: $(STAMP)/metal_eco_connect.sha $(KIT_DIR)/kit.mk
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: metal ECO $(METAL_ECO) on $(ECO_START_DEF)"
	@$(ECO_ENV) $(PNR) -log $(LAYOUT_DIR)/9_eco_connect.log flow/metal_eco.tcl >/dev/null 2>&1 \
	    || { grep -E 'FAIL|rror' $(LAYOUT_DIR)/9_eco_connect.log | tail -10; echo "layout: metal ECO failed, see $(LAYOUT_DIR)/9_eco_connect.log"; exit 1; }
	@grep -E '^metal_eco:' $(LAYOUT_DIR)/9_eco_connect.log

$(LAYOUT_DIR)/9_eco_nets.txt: $(LAYOUT_DIR)/9_eco_connect.def ;

# Route the changed nets with every other net held as fixed metal
$(LAYOUT_DIR)/9_eco.def: $(LAYOUT_DIR)/9_eco_connect.def $(STAMP)/metal_eco_route.sha
	@python3 scripts/def_freeze.py $< $(LAYOUT_DIR)/9_eco_nets.txt $(LAYOUT_DIR)/9_eco_scratch.def
	@echo "layout: routing the changed nets"
	@$(LAYOUT_ENV) ECO_SCRATCH_DEF=$(LAYOUT_DIR)/9_eco_scratch.def $(PNR) -log $(LAYOUT_DIR)/9_eco_route.log flow/metal_route.tcl >/dev/null 2>&1 \
	    || { grep -E 'FAIL|rror' $(LAYOUT_DIR)/9_eco_route.log | tail -10; echo "layout: ECO routing failed, see $(LAYOUT_DIR)/9_eco_route.log"; exit 1; }
	@grep -E '^metal_route:' $(LAYOUT_DIR)/9_eco_route.log
	@python3 scripts/def_splice.py $< $(LAYOUT_DIR)/9_eco_scratch_routed.def $(LAYOUT_DIR)/9_eco_nets.txt $@
	@rm -f $(LAYOUT_DIR)/9_eco_scratch.def $(LAYOUT_DIR)/9_eco_scratch_routed.def

# Check the patched layout against its start and write the final views
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/9_eco.def $(STAMP)/metal_eco_final.sha
	@$(ECO_ENV) ECO_DEF=$< $(PNR) -log $(LAYOUT_DIR)/9_metal_final.log flow/metal_final.tcl >/dev/null 2>&1 \
	    || { grep -E 'FAIL|rror' $(LAYOUT_DIR)/9_metal_final.log | tail -10; echo "layout: final stage failed, see $(LAYOUT_DIR)/9_metal_final.log"; exit 1; }
	@grep -E '^metal_final:' $(LAYOUT_DIR)/9_metal_final.log

$(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/8_final.odb: $(LAYOUT_DIR)/final.def ;

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds_merge.py
	@test -n "$(KLAYOUT)" || { echo "layout: no KLAYOUT in tools/tools.mk for the GDS merge"; exit 1; }
	@echo "layout: GDS"
	@$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$< -rd gds=$@ \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macro_lefs=$(KIT_DIR)/macro_lef.txt \
	    >$(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -2 $(LAYOUT_DIR)/gds.log

.PHONY: metal-eco
metal-eco: $(LAYOUT_DIR)/final.def

# The ECO stage refuses each spoiled ECO file with its own message
# Each file is spoiled in its first statements, so any layout with the spare
# groups serves as the start: CI takes its own spare stage.
ECO_TEST_START ?= $(LAYOUT_DIR)/3_spares.def

.PHONY: test-metal-eco
test-metal-eco: $(KIT_DIR)/kit.mk
	@test -f $(ECO_TEST_START) || { echo "test-metal-eco: no $(ECO_TEST_START)"; exit 1; }
	@test -n "$(ECO_CASES)" || { echo "test-metal-eco: no tests/cases/eco_*.eco"; exit 1; }
	@failed=0; \
	for case in $(ECO_CASES); do \
	    name=$$(basename $$case .eco); \
	    work=build/eco_cases/$$name; rm -rf $$work; mkdir -p $$work; \
	    if $(LAYOUT_ENV) LAYOUT_DIR=$$work ECO_START_DEF=$(ECO_TEST_START) ECO_FILE=$$case \
	        $(PNR) -log $$work/eco.log flow/metal_eco.tcl >/dev/null 2>&1; then \
	        echo "test-metal-eco: FAIL, the stage took $$case"; failed=1; \
	    elif grep -qE -f tests/cases/$$name.expected $$work/eco.log; then \
	        echo "test-metal-eco: $$name refused, as it must: $$(grep -m1 -E -f tests/cases/$$name.expected $$work/eco.log)"; \
	    else \
	        echo "test-metal-eco: FAIL, $$name was refused for another reason"; grep -E 'FAIL|rror' $$work/eco.log | head -5; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Load and slack of the tapped nets before and after, and of the new nets
ECO_NETS_RUN = $(LAYOUT_ENV) ECO_NETS_DEF=$(1)/final.def ECO_NETS_SPEF=$(1)/final.spef ECO_NETS_LIST=$(2) \
    $(PNR) -log $(3:.txt=.log) scripts/eco_nets.tcl >/dev/null 2>&1 \
    && grep -E '^eco_nets:' $(3:.txt=.log) >$(3) || { grep -E 'FAIL|rror' $(3:.txt=.log) | tail -5; exit 1; }

.PHONY: eco-nets
eco-nets: $(LAYOUT_DIR)/final.spef
	@test -f $(RELEASE_1_1_LAYOUT)/final.spef || { echo "eco-nets: no $(RELEASE_1_1_LAYOUT)/final.spef"; exit 1; }
	@sed -n 's/^net \(.*\)/\1/p' $(METAL_ECO) | sort -u >$(LAYOUT_DIR)/eco_new_nets.list
	@sed -n 's/^gate //p; s/^rewire [^ ]* [^ ]* /X=/p' $(METAL_ECO) | tr ' ' '\n' | sed -n 's/^[A-Za-z0-9_]*=//p' | sort -u \
	    | comm -23 - $(LAYOUT_DIR)/eco_new_nets.list >$(LAYOUT_DIR)/eco_tapped_nets.list
	@$(call ECO_NETS_RUN,$(RELEASE_1_1_LAYOUT),$(LAYOUT_DIR)/eco_tapped_nets.list,$(LAYOUT_DIR)/eco_nets_before.txt)
	@cat $(LAYOUT_DIR)/eco_tapped_nets.list $(LAYOUT_DIR)/eco_new_nets.list >$(LAYOUT_DIR)/eco_all_nets.list
	@$(call ECO_NETS_RUN,$(LAYOUT_DIR),$(LAYOUT_DIR)/eco_all_nets.list,$(LAYOUT_DIR)/eco_nets_after.txt)
	@echo "eco-nets: tapped nets in release 1.1"; cat $(LAYOUT_DIR)/eco_nets_before.txt
	@echo "eco-nets: tapped and new nets after the ECO"; cat $(LAYOUT_DIR)/eco_nets_after.txt

# Mask layers whose shapes differ from release 1.1's GDS, for the mask order
.PHONY: mask-layers
mask-layers: $(LAYOUT_DIR)/final.gds
	@test -f $(RELEASE_1_1_LAYOUT)/final.gds || { echo "mask-layers: no $(RELEASE_1_1_LAYOUT)/final.gds"; exit 1; }
	@python3 scripts/mask_layers.py $(RELEASE_1_1_LAYOUT)/final.gds $(LAYOUT_DIR)/final.gds | tee $(LAYOUT_DIR)/mask_layers.txt
