# ==============================================================================
# tools.mk : command lines of synthesis and layout tools
# ==============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Versions, for the stage stamps
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) --version 2>/dev/null)

# ------------------------------------------------------------------------------
# Synthesis: $(call run_synthesis,FILE_LIST,SDC,OUT_DIR)
# ------------------------------------------------------------------------------
define run_synthesis
$(GATESYN) tools/synth.tcl top $(TOP) files $(1) sdc $(2) out $(3) \
    include "$(RTL_INCLUDES)" platform $(PLATFORM_DIR) threads $(THREADS) > $(3)/synth.log 2>&1
endef

# ------------------------------------------------------------------------------
# Layout: $(call run_layout,SCRIPT,INPUT,OUT_DIR)
# ------------------------------------------------------------------------------
# Flow scripts read their files from the environment; the setup hook holds
# settings of this layout tool alone.
define run_layout
FLOW_DIR=flow FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) DESIGN_TOP=$(TOP) \
SDC_FILE=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOK_SETUP=tools/layout_setup.tcl \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(3)/$(basename $(notdir $(1))).log $(1) \
    > /dev/null 2>&1
endef

# Files that the tool commands read beside the flow's own
TOOL_FILES := tools/tools.mk tools/synth.tcl tools/layout_setup.tcl

# ------------------------------------------------------------------------------
# Checks on a layout: $(call run_check,SCRIPT,ODB_OR_DEF)
# ------------------------------------------------------------------------------
define run_check
CHECK_INPUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 \
    | grep -E '^(PASS|FAIL|FLOORPLAN)'
endef
