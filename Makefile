# ==============================================================================
# Makefile : txpe build, from RTL to GDS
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

.PHONY: all synth floorplan pdn place clone cts route final gds picture check clean FORCE

# The 1.0 database and the 2.0 database, each to GDS
all: gds two-pipe-gds

# Stamp: $(call stamp,FILE,INPUT_FILES,SETTINGS). CI runs several makes side
# by side, so each writes its own scratch file.
define stamp
@mkdir -p $(dir $(1))
@new=$(1).$$$$; { echo '$(3)'; echo '$(TOOL_VERSIONS)'; cat $(2); } | sha256sum > $$new; \
    if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

FLOW_COMMON := flow/setup.tcl $(SDC_FUNC) $(TOOL_FILES) Makefile

# From the clock tree on, stages time both modes at the slow and fast corners;
# the last stage adds the typical corner for clock slew and static drop.
SCENES       := FLOW_CORNERS="slow fast" SDC_SHIFT_FILE=$(SDC_SHIFT)
SCENES_FINAL := FLOW_CORNERS="slow typical fast" SDC_SHIFT_FILE=$(SDC_SHIFT)
FLOW_LATE := $(FLOW_COMMON) $(SDC_SHIFT) flow/report.tcl flow/fanout.tcl flow/scan.tcl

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
# Copies of control registers with wide fanout
# ------------------------------------------------------------------------------
clone: $(BUILD)/clone/clone.odb

$(BUILD)/clone/inputs.sha: $(BUILD)/place/place.odb FORCE
	$(call stamp,$@,$< flow/clone.tcl flow/fanout.tcl flow/scan.tcl $(FLOW_COMMON),$(TOP) $(THREADS))

$(BUILD)/clone/clone.odb: $(BUILD)/clone/inputs.sha
	rm -f $@
	$(call run_layout,flow/clone.tcl,$(BUILD)/place/place.odb,$(BUILD)/clone)

# ------------------------------------------------------------------------------
# Clock trees and repair in both modes
# ------------------------------------------------------------------------------
cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/clone/clone.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl $(FLOW_LATE),$(TOP) $(THREADS) $(SCENES))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	rm -f $@
	$(SCENES) $(call run_layout,flow/cts.tcl,$(BUILD)/clone/clone.odb,$(BUILD)/cts)

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------
route: $(BUILD)/route/route.odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$@,$< flow/route.tcl $(FLOW_LATE),$(TOP) $(THREADS) $(SCENES))

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	rm -f $@
	$(SCENES) $(call run_layout,flow/route.tcl,$(BUILD)/cts/cts.odb,$(BUILD)/route)

# ------------------------------------------------------------------------------
# Fill, extracted timing, power grid and reports
# ------------------------------------------------------------------------------
final: $(BUILD)/final/final.odb

$(BUILD)/final/inputs.sha: $(BUILD)/route/route.odb FORCE
	$(call stamp,$@,$< flow/final.tcl $(FLOW_LATE),$(TOP) $(THREADS) $(SCENES_FINAL))

$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha
	rm -f $@
	$(SCENES_FINAL) $(call run_layout,flow/final.tcl,$(BUILD)/route/route.odb,$(BUILD)/final)

# ------------------------------------------------------------------------------
# GDS: the routed DEF with the cells' layouts; the SRAMs have none and stay
# black boxes
# ------------------------------------------------------------------------------
PYTHON_EXE ?= python3

gds: $(BUILD)/final/final.gds

$(BUILD)/final/gds.sha: $(BUILD)/final/final.odb FORCE
	$(call stamp,$@,$(BUILD)/final/final.def flow/stream.py Makefile,$(PLATFORM_DIR))

$(BUILD)/final/final.gds: $(BUILD)/final/gds.sha
	rm -f $@
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(BUILD)/final/final.def \
	    --black-box 'fake.*' --out $@ > $(BUILD)/final/stream.log 2>&1

# ------------------------------------------------------------------------------
# Layout picture for the README, a generated file that is committed
# ------------------------------------------------------------------------------
OPENROAD ?= openroad

picture: doc/layout.png

doc/layout.png: $(BUILD)/final/final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py --platform $(PLATFORM_DIR) --def $< --out $@ \
	    > $(BUILD)/final/picture.log 2>&1 || { tail -n 20 $(BUILD)/final/picture.log; exit 1; }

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
include scripts/handoff.mk
