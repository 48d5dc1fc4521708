# ==============================================================================
# checks.mk : command lines of the checks and reports
# ==============================================================================

EQCHECK       ?= eqcheck
EQUIV_BUDGET  ?= 1200
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
MACRO_MASTERS := fakeram_256x64 fakeregfile_128x64 fakeram_256x128

comma := ,
space := $(empty) $(empty)

# ------------------------------------------------------------------------------
# Own scripts on a layout: $(call run_report,SCRIPT,ODB,SDC,STAGE,REPORT)
# ------------------------------------------------------------------------------
# The script writes REPORT and sets the exit status; its log stays beside it.
define run_report
@mkdir -p $(dir $(5)) && rm -f $(5) $(5:.txt=.log)
FLOW_DIR=flow FLOW_INPUT=$(2) SDC_FILE=$(3) DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
FLOW_HOOK_SETUP=tools/layout_setup.tcl CHECK_STAGE=$(4) CHECK_REPORT=$(5) CHECK_SPEF=$(CHECK_SPEF) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(5:.txt=.log) $(1) > /dev/null 2>&1 \
    || { cat $(5) 2>/dev/null; echo "FAIL $(notdir $(1)) on $(2), see $(5:.txt=.log)"; exit 1; }
@cat $(5)
endef

# ------------------------------------------------------------------------------
# Constraints that match nothing: $(call sdc_unmatched,LOGS)
# ------------------------------------------------------------------------------
# Synthesis words them as SDC-002; the layout tool warns that an object is not
# found or that a command does nothing.
SDC_UNMATCHED := \[SDC-002\]|\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)

define sdc_unmatched
@for log in $(1); do test -s $$log || { echo "FAIL no log $$log"; exit 1; }; done; \
if grep -HE '$(SDC_UNMATCHED)' $(1); then echo "FAIL constraints match nothing"; exit 1; fi; \
echo "PASS no constraint matches nothing, in $(words $(1)) logs"
endef

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL: $(call run_equivalence,FOLDER)
# ------------------------------------------------------------------------------
# FOLDER/in holds the netlist (net.v, scan outputs removed) and the stages of
# synthesis. The checker refuses a path through a symbolic link and inputs in
# its working folder, so it runs in the real FOLDER with its inputs one below.
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
              $(foreach macro,$(MACRO_MASTERS),$(LIB_DIR)/$(macro).lib)

define run_equivalence
gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
{ cat tools/eqcheck.yaml; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS))))]"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "threads: $(THREADS)"; } > $(1)/job.yaml
cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h 'Verdict' run.log | tail -n 1; exit $$status; }
endef

# ------------------------------------------------------------------------------
# A check on a bad input: $(call expect_failure,SCRIPT,INPUT,SDC,REPORT,LINE)
# ------------------------------------------------------------------------------
# The script must exit with an error and print a line that matches LINE, in
# its report or on its output.
define expect_failure
@mkdir -p $(dir $(4)) && rm -f $(4) $(4:.txt=.log) $(4:.txt=.out)
FLOW_DIR=flow FLOW_INPUT=$(2) CHECK_INPUT=$(2) SDC_FILE=$(3) DESIGN_TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
FLOW_HOOK_SETUP=tools/layout_setup.tcl CHECK_STAGE=place CHECK_REPORT=$(4) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(4:.txt=.log) $(1) > $(4:.txt=.out) 2>&1; \
    test $$? -ne 0 && { cat $(4) 2>/dev/null; cat $(4:.txt=.out); } | grep -E '$(5)' \
    && echo "PASS $(notdir $(1)) fails on $(notdir $(2)) with $(notdir $(3))" \
    || { echo "FAIL $(notdir $(1)) passes $(notdir $(2)) with $(notdir $(3)), or fails otherwise"; exit 1; }
endef
