# ==============================================================================
# Makefile : txpe build, from RTL to placement
# ==============================================================================
# Each stage runs again only when the content of its inputs changes: a stamp
# holds a hash of its scripts, inputs and settings, and is rewritten only when
# that hash differs.

TOP       := txpe
BUILD     := build/$(TOP)
SDC_FUNC  := constraints/txpe_func.sdc
SDC_SHIFT := constraints/txpe_shift.sdc

include tools/tools.mk

# RTL and include folders from design.json, unless given on the command line
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' design.json $(1))
ifneq ($(wildcard design.json),)
RTL_FILES    ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all synth floorplan pdn place check clean FORCE

all: place

# Stamp: $(call stamp,FILE,INPUT_FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(3)'; echo '$(TOOL_VERSIONS)'; cat $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON := flow/setup.tcl $(SDC_FUNC) $(TOOL_FILES) Makefile

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(BUILD)/synth/synth.v

$(BUILD)/synth/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) $(SDC_FUNC) $(TOOL_FILES),$(TOP) $(THREADS) $(RTL_FILES) $(RTL_INCLUDES))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(call run_synthesis,$(BUILD)/synth/files.f,$(SDC_FUNC),$(BUILD)/synth)

# ------------------------------------------------------------------------------
# Floorplan: outline, macros, pins, taps, scan flops
# ------------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$@,$< flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON),$(TOP) $(THREADS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	rm -f $@
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/synth/synth.v,$(BUILD)/floorplan)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$@,$< flow/pdn.tcl $(FLOW_COMMON),$(TOP) $(THREADS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	rm -f $@
	$(call run_layout,flow/pdn.tcl,$(BUILD)/floorplan/floorplan.odb,$(BUILD)/pdn)

# ------------------------------------------------------------------------------
# Placement: global placement, scan chains, repair, detailed placement
# ------------------------------------------------------------------------------
place: $(BUILD)/place/place.odb

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/scan.tcl $(FLOW_COMMON),$(TOP) $(THREADS))

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	rm -f $@
	$(call run_layout,flow/place.tcl,$(BUILD)/pdn/pdn.odb,$(BUILD)/place)
	{ echo "commit $$(git rev-parse --short HEAD), netlist $$(sha256sum < $(BUILD)/synth/synth.v | cut -c1-12)"; \
	  cat $(BUILD)/place/summary.txt; echo; } >> $(BUILD)/trials.txt

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------------------
check: $(BUILD)/place/place.odb
	@mkdir -p $(BUILD)/check
	$(call run_check,scripts/check_floorplan.tcl,$<) | tee $(BUILD)/check/floorplan.txt

clean:
	rm -rf $(BUILD)

include scripts/verify.mk
include scripts/checks.mk
