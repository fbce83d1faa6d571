# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SOURCE_SDC := constraints/issue_engine.sdc
HANDOFF_SIGNOFF_DIR ?= build/signoff/$(TOP)
HANDOFF_ODB := $(LAYOUT_DIR)/8_final.odb
HANDOFF_COMMON := flow/handoff.tcl flow/lib.tcl flow/settings.tcl scripts/abstract_pin_gaps.py $(KIT_DIR)/macro_lib.txt

# Take each corner's parasitics from sign-off's extraction when it is newer than the
# final DEF, and otherwise from the final stage, because an older extraction belongs
# to another layout.
handoff_signoff_spef = $(HANDOFF_SIGNOFF_DIR)/parasitics/$(1).spef
handoff_spef = $(or $(shell test -f $(call handoff_signoff_spef,$(1)) \
    -a $(call handoff_signoff_spef,$(1)) -nt $(LAYOUT_DIR)/final.def && echo $(call handoff_signoff_spef,$(1))),$(LAYOUT_DIR)/final.spef)

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .spef .sdc) $(HANDOFF_MODELS) $(HANDOFF_DIR)/kit.sh

# Refuse parasitics older than the final DEF, which the layout may have rewritten since make started
define handoff_fresh
@test ! $(call handoff_spef,$(1)) -ot $(LAYOUT_DIR)/final.def \
    || { echo "handoff: $(call handoff_spef,$(1)) is older than $(LAYOUT_DIR)/final.def"; exit 1; }
endef

# Run one session of the hand-off script: corner, view, constraints
define handoff_session
$(call handoff_fresh,$(1))
@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
@echo "handoff: $(2) view at $(1)"
@$(LAYOUT_ENV) HANDOFF_CORNER=$(1) HANDOFF_VIEW=$(2) HANDOFF_SDC=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_SPEF=$(call handoff_spef,$(1)) \
    $(PNR) -log $(HANDOFF_WORK)/$(2)_$(1).log flow/handoff.tcl >/dev/null 2>&1 \
    || { grep -E 'rror' $(HANDOFF_WORK)/$(2)_$(1).log | tail -10; echo "handoff: $(2) view at $(1) failed, see $(HANDOFF_WORK)/$(2)_$(1).log"; exit 1; }
@grep -E '^handoff:' $(HANDOFF_WORK)/$(2)_$(1).log
endef

# Stage inputs, by content
$(STAMP)/handoff_abstract.sha: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef FORCE
	$(call content_stamp,$(HANDOFF_ODB) $(call handoff_spef,SS) $(HANDOFF_COMMON) $(SDC_FILES),abstract SS $(call handoff_spef,SS))

HANDOFF_TIMING_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(STAMP)/handoff_timing_$(corner).sha)

$(HANDOFF_TIMING_STAMPS): $(STAMP)/handoff_timing_%.sha: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef FORCE
	$(call content_stamp,$(HANDOFF_ODB) $(call handoff_spef,$*) $(HANDOFF_COMMON) $(HANDOFF_SOURCE_SDC),timing $* $(call handoff_spef,$*))

$(STAMP)/handoff_copies.sha: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef FORCE
	$(call content_stamp,$(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(call handoff_spef,SS) scripts/kit.sh,$(call handoff_spef,SS))

# Write the timing views from a copy of the constraints without the input drivers,
# because the timing model counts the clock port's driver into every arc.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF_SOURCE_SDC)
	@mkdir -p $(@D)
	@grep -v 'set_driving_cell' $< >$@
	@if grep -q 'driving_cell' $@; then echo "handoff: $@ still sets a driving cell"; rm -f $@; exit 1; fi
	@echo "handoff: wrote $@, leaving out $$(grep -c 'set_driving_cell' $<) of $$(wc -l <$<) lines"

$(HANDOFF_MODELS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(STAMP)/handoff_timing_%.sha $(HANDOFF_WORK)/views.sdc
	$(call handoff_session,$*,timing,$(HANDOFF_WORK)/views.sdc)

# Abstract and the functional constraints as read, from the slow corner
# The abstract blocks every layer over the whole block; gaps round the pins let a router above reach them.
$(HANDOFF_DIR)/$(TOP).lef: $(STAMP)/handoff_abstract.sha
	$(call handoff_session,SS,abstract,constraints/func.sdc)
	@python3 scripts/abstract_pin_gaps.py $@

$(HANDOFF_DIR)/$(TOP).sdc: $(HANDOFF_DIR)/$(TOP).lef ;

# Copy the layout, netlist, parasitics and kit set-up
$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/kit.sh &: $(STAMP)/handoff_copies.sha
	$(call handoff_fresh,SS)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	@cp $(call handoff_spef,SS) $(HANDOFF_DIR)/$(TOP).spef
	@cp scripts/kit.sh $(HANDOFF_DIR)/kit.sh
	@echo "handoff: copied the GDS, the netlist, $(call handoff_spef,SS) and the kit set-up"

# Describe the views
$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS)
	@commit=$$(git rev-parse --short HEAD); \
	git diff --quiet HEAD -- || commit="$$commit, with uncommitted changes"; \
	{ \
	echo "Issue engine hand-off views"; \
	echo; \
	echo "The views were built from commit $$commit."; \
	echo; \
	echo "Files"; \
	echo; \
	printf '  %-22s %s\n' \
	    $(TOP).gds "layout, merged with the cells and macros" \
	    $(TOP).lef "abstract, pins on M4 to M7, supply pins on M9, every layer blocked" \
	    $(TOP)_SS.lib "timing model at the slow corner" \
	    $(TOP)_TT.lib "timing model at the typical corner" \
	    $(TOP)_FF.lib "timing model at the fast corner" \
	    $(TOP).v "routed netlist" \
	    $(TOP).spef "extracted parasitics of the routed layout" \
	    $(TOP).sdc "functional constraints as read on the routed layout" \
	    kit.sh "kit set-up, which removes the withdrawn SRAM from the macro list"; \
	echo; \
	echo "Corners"; \
	echo; \
	for entry in $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call handoff_spef,$(corner))); do \
	    corner=$${entry%%=*}; \
	    lib=$(HANDOFF_DIR)/$(TOP)_$$corner.lib; \
	    voltage=$$(sed -n 's/^ *nom_voltage : *\([0-9.]*\);/\1/p' $$lib | head -1); \
	    temperature=$$(sed -n 's/^ *nom_temperature : *\([-0-9.]*\);/\1/p' $$lib | head -1); \
	    printf '  %s  %g V, %g C, parasitics from %s\n' $$corner $$voltage $$temperature $${entry#*=}; \
	done; \
	echo; \
	echo "Each timing model was written in a session with only its own corner's cells"; \
	echo "loaded, from constraints without input drivers. The SRAM views are typical"; \
	echo "only, so paths through the SRAMs are estimates at every corner."; \
	} >$@
	@echo "handoff: wrote $@"

# The register that the port budgets count from and its clock insertion at each
# corner, measured in a session set up as the one that writes that corner's model.
# The check and the integration notes take the committed table; write it anew with
# make clock-reference CLOCK_REFERENCE_OUT=$(CLOCK_REFERENCE) once the views are built.
CLOCK_REFERENCE := runs/release_2_0_clock_reference.csv
CLOCK_REFERENCE_OUT ?= $(HANDOFF_WORK)/clock_reference.csv

.PHONY: clock-reference
clock-reference: $(HANDOFF_MODELS) $(HANDOFF_WORK)/views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "clock-reference: $$corner"; \
	    case $$corner in SS) spef=$(call handoff_spef,SS) ;; TT) spef=$(call handoff_spef,TT) ;; FF) spef=$(call handoff_spef,FF) ;; esac; \
	    $(LAYOUT_ENV) CLOCK_REFERENCE_CORNER=$$corner CLOCK_REFERENCE_ODB=$(HANDOFF_ODB) CLOCK_REFERENCE_SPEF=$$spef \
	        CLOCK_REFERENCE_SDC=$(HANDOFF_WORK)/views.sdc CLOCK_REFERENCE_OUT=$(HANDOFF_WORK)/clock_reference_$$corner.txt \
	        $(PNR) -log $(HANDOFF_WORK)/clock_reference_$$corner.log scripts/clock_reference.tcl >/dev/null 2>&1 \
	        || { grep -E 'rror' $(HANDOFF_WORK)/clock_reference_$$corner.log | tail -5; \
	             echo "clock-reference: $$corner failed, see $(HANDOFF_WORK)/clock_reference_$$corner.log"; exit 1; }; \
	done
	@commit=$$(git rev-parse --short HEAD); git diff --quiet HEAD -- || commit="$$commit, with uncommitted changes"; \
	python3 scripts/clock_reference.py write $(HANDOFF_DIR) $(HANDOFF_WORK)/clock_reference_CORNER.txt $(CLOCK_REFERENCE_OUT) \
	    --sdc $(HANDOFF_WORK)/views.sdc \
	    --source "the views of the layout with final DEF $$(sha256sum $(LAYOUT_DIR)/final.def | cut -c1-16), commit $$commit"

# Check the views: the text views, then the GDS against the abstract
HANDOFF_CHECK_DEF ?= $(LAYOUT_DIR)/final.def
handoff_check_text = python3 scripts/check_handoff.py $(1) --def $(HANDOFF_CHECK_DEF) --clock-reference $(CLOCK_REFERENCE)
handoff_check_gds = $(KLAYOUT) -b -r scripts/check_handoff_gds.py -rd folder=$(1) -rd platform=$(FLOW_HOME)/platforms/asap7

# The timing models' port arcs against release 1.2's, read from its views into a
# committed table (scripts/port_arcs.py write). doc/integration.rst states the
# tolerance and its reason: a base-layer release lays every port path and the
# clock tree out anew and repairs port hold with the kit's delay cells.
PORT_ARC_REFERENCE := runs/release_1.2_port_arcs.csv
PORT_ARC_TOLERANCE_PS := 200
handoff_check_arcs = python3 scripts/port_arcs.py compare $(1) $(PORT_ARC_REFERENCE) --tolerance $(PORT_ARC_TOLERANCE_PS)

define handoff_check
@status=0; \
$(call handoff_check_text,$(1)) || status=1; \
$(call handoff_check_gds,$(1)) || status=1; \
$(call handoff_check_arcs,$(1)) || status=1; \
exit $$status
endef

# Build and check every view
.PHONY: handoff check-handoff test-check-handoff
handoff: $(HANDOFF_DIR)/README.txt
	$(call handoff_check,$(HANDOFF_DIR))

check-handoff:
	$(call handoff_check,$(HANDOFF_DIR))

# Show each check failing on a copy of the views with one fault, and on that fault
HANDOFF_SPOILS ?= lef_edge lef_layer lef_size lef_covered gds_top gds_label lib_related lib_setup lib_arc_moved netlist_withdrawn netlist_nine
HANDOFF_SPOILED := $(HANDOFF_WORK)/spoiled

test-check-handoff: $(HANDOFF_DIR)/README.txt
	@rm -rf $(HANDOFF_SPOILED)
	@failed=0; \
	for fault in $(HANDOFF_SPOILS); do \
	    folder=$(HANDOFF_SPOILED)/$$fault; \
	    python3 scripts/spoil_handoff.py $$fault $(HANDOFF_DIR) $$folder || { failed=1; continue; }; \
	    case $$fault in \
	        gds_*) check="$(call handoff_check_gds,$$folder)" ;; \
	        lib_arc_*) check="$(call handoff_check_arcs,$$folder)" ;; \
	        *) check="$(call handoff_check_text,$$folder)" ;; \
	    esac; \
	    if $$check >$$folder.log 2>&1; then \
	        echo "test-check-handoff: FAIL, the check passed $$fault, see $$folder.log"; failed=1; \
	    elif grep -E -f $$folder.expected $$folder.log; then \
	        echo "test-check-handoff: $$fault failed the check, as it must"; \
	    else \
	        echo "test-check-handoff: FAIL, $$fault failed the check for another reason, see $$folder.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
