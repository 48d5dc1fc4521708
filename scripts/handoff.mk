# ==============================================================================
# handoff.mk : views of the routed block for the top level
# ==============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_LOG     := $(HANDOFF)/log
HANDOFF_CORNERS := slow typical fast
HANDOFF_TAGS    := ss tt ff

# Views come from the final stage of BUILD, or from the final folder of
# another run (HANDOFF_FROM), which is then only read.
HANDOFF_FROM ?= $(BUILD)/final

.PHONY: handoff

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Each timing model is written in a session with its corner alone, from a
# copy of the functional constraints without set_driving_cell.
handoff: $(HANDOFF_FROM)/final.odb $(HANDOFF_FROM)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOG)
	cp $(HANDOFF_FROM)/final.gds $(HANDOFF)/$(TOP).gds
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FUNC) > $(HANDOFF_LOG)/$(TOP)_func_model.sdc
	! grep -n 'set_driving_cell' $(HANDOFF_LOG)/$(TOP)_func_model.sdc
	SDC_SHIFT_FILE=$(SDC_SHIFT) $(call run_view,flow/handoff.tcl,$(HANDOFF_FROM)/final.odb,$(HANDOFF),$(SDC_FUNC),$(HANDOFF_CORNERS),$(HANDOFF_LOG)/handoff.log)
	for corner in $(HANDOFF_CORNERS); do \
	    VIEW_LOG=$(HANDOFF_LOG) $(call run_view,flow/timing_view.tcl,$(HANDOFF_FROM)/final.odb,$(HANDOFF),$(HANDOFF_LOG)/$(TOP)_func_model.sdc,$$corner,$(HANDOFF_LOG)/timing_$$corner.log); \
	done
	$(handoff_check)
	@ls -l $(HANDOFF)/$(TOP)*

# ------------------------------------------------------------------------------
# Read-back of the abstract and the timing models
# ------------------------------------------------------------------------------
# The open timer reads each model with the abstract: both must load, agree
# with the netlist's ports, and give every interface its arcs.
.PHONY: handoff-check

define handoff_check
@for tag in $(HANDOFF_TAGS); do \
    HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_FROM)/final.def HANDOFF_TAG=$$tag DESIGN_TOP=$(TOP) \
    HANDOFF_TIMED=$(HANDOFF_LOG)/timed_$$tag.txt \
    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(HANDOFF)/check_$$tag.txt \
        $(OPENROAD) -no_init -no_splash -exit scripts/check_handoff.tcl > $(HANDOFF_LOG)/check_$$tag.log 2>&1; \
    status=$$?; cat $(HANDOFF)/check_$$tag.txt 2>/dev/null; \
    test $$status -eq 0 || { echo "FAIL check_handoff.tcl at $$tag, see $(HANDOFF_LOG)/check_$$tag.log"; exit 1; }; \
done
endef

handoff-check:
	$(handoff_check)
