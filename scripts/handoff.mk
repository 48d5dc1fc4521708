# ==============================================================================
# handoff.mk : views of the routed block for the top level
# ==============================================================================

HANDOFF              ?= $(BUILD)/handoff
HANDOFF_LOG          := $(HANDOFF)/log
HANDOFF_CORNERS      := slow typical fast
HANDOFF_TAGS         := ss tt ff
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_SPEF_TAGS    := ss ff

# Views come from the final stage of BUILD, or from the final folder of
# another run (HANDOFF_FROM), which is then only read. The release build sets
# both to release 1.4 (scripts/dft.mk).
HANDOFF_FROM ?= $(BUILD)/final

# Constraints of the release that the views come from
HANDOFF_SDC         ?= $(SDC_FUNC)
HANDOFF_SDC_SHIFT   ?= $(SDC_SHIFT)
HANDOFF_SDC_CAPTURE ?=
HANDOFF_RESULTS     ?= doc/results.rst
HANDOFF_MODES        = func shift $(if $(HANDOFF_SDC_CAPTURE),capture)

# The views are written from the flow of the release's own copy where it has
# one (HANDOFF_ROOT), so that its constraints and modes are read as it reads
# them; paths given to it must then be absolute.
HANDOFF_ROOT        ?= .

.PHONY: handoff handoff-check model-accuracy

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Each timing model is written in a session with its corner alone, from a
# copy of the functional constraints without set_driving_cell.
handoff: $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOG)
	$(PYTHON_EXE) flow/handoff_gds.py --platform $(PLATFORM_DIR) --gds $(HANDOFF_FROM)/final.gds \
	    --out $(HANDOFF)/$(TOP).gds > $(HANDOFF_LOG)/gds.log 2>&1 || { cat $(HANDOFF_LOG)/gds.log; exit 1; }
	cp $(HANDOFF_RESULTS) $(HANDOFF)/results.rst
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_SDC) > $(HANDOFF_LOG)/$(TOP)_func_model.sdc
	! grep -n 'set_driving_cell' $(HANDOFF_LOG)/$(TOP)_func_model.sdc
	cd $(HANDOFF_ROOT) && SDC_SHIFT_FILE=$(HANDOFF_SDC_SHIFT) SDC_CAPTURE_FILE=$(HANDOFF_SDC_CAPTURE) $(call run_view,flow/handoff.tcl,$(HANDOFF_FROM)/final.odb,$(HANDOFF),$(HANDOFF_SDC),$(HANDOFF_CORNERS),$(HANDOFF_LOG)/handoff.log)
	cd $(HANDOFF_ROOT) && for corner in $(HANDOFF_CORNERS); do \
	    VIEW_LOG=$(HANDOFF_LOG) VIEW_SPEF_CORNERS="$(HANDOFF_SPEF_CORNERS)" FLOW_HOOK_VIEW=tools/view_setup.tcl \
	    $(call run_view,flow/timing_view.tcl,$(HANDOFF_FROM)/final.odb,$(HANDOFF),$(HANDOFF_LOG)/$(TOP)_func_model.sdc,$$corner,$(HANDOFF_LOG)/timing_$$corner.log); \
	done
	$(handoff_check)
	@ls -l $(HANDOFF)

# ------------------------------------------------------------------------------
# Read-back of every view
# ------------------------------------------------------------------------------
# The GDS is read back by the layout viewer's library. The open timer then
# reads the other views alone, and each model with the abstract: they must
# load, agree with the netlist's ports and the routed DEF, and give every
# interface its arcs.
define handoff_check
@$(PYTHON_EXE) flow/handoff_gds.py --check --platform $(PLATFORM_DIR) --gds $(HANDOFF)/$(TOP).gds --top $(TOP) \
    > $(HANDOFF_LOG)/check_gds.txt 2>&1; \
status=$$?; cat $(HANDOFF_LOG)/check_gds.txt; \
test $$status -eq 0 || { echo "FAIL handoff_gds.py --check, see $(HANDOFF_LOG)/check_gds.txt"; exit 1; }
@for tag in views $(HANDOFF_TAGS); do \
    HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_FROM)/final.def HANDOFF_TAG=$$tag DESIGN_TOP=$(TOP) \
    HANDOFF_TIMED=$(HANDOFF_LOG)/timed_$$tag.txt HANDOFF_RESULTS=$(HANDOFF_RESULTS) \
    HANDOFF_SPEF_TAGS="$(HANDOFF_SPEF_TAGS)" HANDOFF_MODEL_TAGS="$(HANDOFF_TAGS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(HANDOFF_LOG)/check_$$tag.txt \
        $(OPENROAD) -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_LOG)/check_$$tag.log 2>&1; \
    status=$$?; cat $(HANDOFF_LOG)/check_$$tag.txt 2>/dev/null; \
    test $$status -eq 0 || { echo "FAIL check_handoff.tcl at $$tag, see $(HANDOFF_LOG)/check_$$tag.log"; exit 1; }; \
done
endef

handoff-check:
	$(handoff_check)

# ------------------------------------------------------------------------------
# Timing models against flat routed timing
# ------------------------------------------------------------------------------
# Each corner is timed flat from the hand-off netlist and SPEF, then through
# its model, each in a session of its own and with the same constraints. A
# model may show at most MODEL_OPTIMISM ps more slack at a port than flat
# timing, a quarter of the 8 ps hold uncertainty, because that error can hide
# a violation at the top. It may show at most MODEL_PESSIMISM ps less, which
# costs the top under 2% of the core period and hides nothing.
MODEL_TAGS      := ss ff
MODEL_OPTIMISM  := 2
MODEL_PESSIMISM := 15

model-accuracy: $(foreach tag,$(MODEL_TAGS),$(HANDOFF)/$(TOP)_$(tag).lib $(HANDOFF)/$(TOP)_$(tag).spef) \
                $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func.sdc
	@for tag in $(MODEL_TAGS); do \
	    rm -f $(HANDOFF_LOG)/accuracy_$$tag.txt; \
	    for side in flat model; do \
	        HANDOFF_DIR=$(HANDOFF) DESIGN_TOP=$(TOP) MODEL_TAG=$$tag MODEL_SIDE=$$side PLATFORM_DIR=$(PLATFORM_DIR) \
	        MODEL_FIGURES=$(HANDOFF_LOG)/arcs_$${side}_$$tag.txt MODEL_FLAT=$(HANDOFF_LOG)/arcs_flat_$$tag.txt \
	        MODEL_OPTIMISM=$(MODEL_OPTIMISM) MODEL_PESSIMISM=$(MODEL_PESSIMISM) \
	        CHECK_REPORT=$(HANDOFF_LOG)/accuracy_$$tag.txt \
	            $(OPENROAD) -no_init -no_splash -exit scripts/check_timing_models.tcl \
	            > $(HANDOFF_LOG)/accuracy_$${side}_$$tag.log 2>&1 \
	        || { cat $(HANDOFF_LOG)/accuracy_$$tag.txt 2>/dev/null; \
	             echo "FAIL check_timing_models.tcl, $$side side at $$tag, see $(HANDOFF_LOG)/accuracy_$${side}_$$tag.log"; exit 1; }; \
	    done; \
	    cat $(HANDOFF_LOG)/accuracy_$$tag.txt; \
	done
