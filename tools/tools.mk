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

# ------------------------------------------------------------------------------
# Hand-off views: $(call run_view,SCRIPT,INPUT,OUT_DIR,SDC,CORNERS,LOG)
# ------------------------------------------------------------------------------
# As run_layout, with the constraints and corners of one session given
define run_view
FLOW_DIR=flow FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) DESIGN_TOP=$(TOP) SDC_FILE=$(4) FLOW_CORNERS="$(5)" \
PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOK_SETUP=tools/layout_setup.tcl \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(6) $(1) > /dev/null 2>&1 || { tail -n 20 $(6); exit 1; }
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

# ------------------------------------------------------------------------------
# Other scripts on a layout: $(call run_layout_script,SCRIPT,INPUT,OUTPUT)
# ------------------------------------------------------------------------------
define run_layout_script
SCRIPT_INPUT=$(2) SCRIPT_OUTPUT=$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(3).log $(1) \
    > /dev/null 2>&1 || { tail -n 20 $(3).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation: $(call run_simulation,FILE_LIST,TOP,LOG,PLUSARGS)
# ------------------------------------------------------------------------------
# Four states from an unknown start. Kit cells run without their specify
# blocks, so without delays or timing checks. The simulator exits with 1 on
# $error or $fatal.
POPPY ?= poppy

define run_simulation
$(POPPY) sim -f $(1) --top $(2) -nospecify --threads 1 $(4) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef
