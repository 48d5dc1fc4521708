# ==============================================================================
# capture.mk : capture test of the clock gate enables
# ==============================================================================

CAPTURE_DFT_DB    ?= build/txpe-dft/final/final.odb
CAPTURE_DFT_SRC   ?= build/txpe-dft/src
CAPTURE_BASE_DB   ?= build/txpe-1g25/final/final.odb
CAPTURE_BASE_SRC  ?= build/txpe-1g25/src
CAPTURE_ROOT      ?= build/capture
CAPTURE_JOBS      ?= 8
CAPTURE_SEED      ?= 20261222
# The pattern generator; release 2.0 has its own for the column buffers
CAPTURE_PATTERNS  ?= tests/capture/make_patterns.py
CAPTURE_MODELS    := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
CAPTURE_BENCH     := tests/capture/txpe_capture_tb.sv

# Gates of each kind (specification, sections 6 and 8.3)
CAPTURE_KINDS     := unit=7 macro=8 spare=16 word=70

# Faults that no pattern can detect, as GATE:STUCK. The register bank gate's
# enable is data_write or the fabric reset, and each register below it also
# holds through its own write condition, data_write and its select bit
# (rtl/txpe_regs.sv), so an edge with the enable at 0 loads every register
# with its own value. The report excuses a listed fault only where it acts
# in some capture and stays undetected, and fails where it is detected.
CAPTURE_REDUNDANT := u_regs.u_bank_gate.u_icg:1

.PHONY: capture-test dft-capture

# ------------------------------------------------------------------------------
# The test on one database: $(call capture_run,DATABASE,SOURCE_COPY,OUT_DIR)
# ------------------------------------------------------------------------------
# The netlist and the chain and gate maps come from the database, the macro
# models from the release's copy of the sources. A fault-free run writes the
# unloaded bits and the gate pins at each capture edge, then each fault runs
# in its own netlist copy and stops at its first detecting pattern.
capture_good_args = +patterns=$(1)/patterns.txt +unload=$(1)/good.unload +gates=$(1)/good.gates

define capture_run
rm -rf $(3)
mkdir -p $(3)
date +%s > $(3)/started
test -f $(1) || { echo "FAIL no database $(1)"; exit 1; }
test -d $(2)/tb/models || { echo "FAIL no macro models in $(2)/tb/models"; exit 1; }
$(call run_layout_script,scripts/layout_netlist.tcl,$(1),$(3)/layout.v)
$(call run_layout_script,tests/capture/capture_map.tcl,$(1),$(3)/map.txt)
python3 $(CAPTURE_PATTERNS) --chains $(3)/chains.txt --gates $(3)/gates.txt --seed $(CAPTURE_SEED) \
    --out $(3)/patterns.txt --list $(3)/patterns.list
{ printf '%s\n' $(3)/layout.v $(addprefix $(2)/,$(CAPTURE_MODELS)) $(3)/probes.sv $(CAPTURE_BENCH); \
  cat $(VERIFY)/cells/cells.f; } > $(3)/files.f
$(call run_simulation_status,$(3)/files.f,txpe_capture_tb,$(3)/good.log,$(call capture_good_args,$(3))) \
    || { tail -n 20 $(3)/good.log; exit 1; }
python3 tests/capture/run_faults.py --netlist $(3)/layout.v --files $(3)/files.f --gates $(3)/gates.txt \
    --patterns $(3)/patterns.txt --expect $(3)/good.unload --jobs $(CAPTURE_JOBS) --out $(3) \
    --simulate '$(call run_simulation_status,{files},txpe_capture_tb,{log},{plusargs})'
endef

# Counts by kind and stuck value and the misses with their causes into
# OUT_DIR/summary.txt; fails unless every unit, spare-word and line-word gate
# fault is detected: $(call capture_report,DATABASE,OUT_DIR)
define capture_report
python3 tests/capture/capture_report.py --database $(1) --gates $(2)/gates.txt --patterns $(2)/patterns.txt \
    --pattern-list $(2)/patterns.list --good-log $(2)/good.log --gate-log $(2)/good.gates \
    --faults $(2)/faults.txt --kinds "$(CAPTURE_KINDS)" --redundant "$(CAPTURE_REDUNDANT)" --started $(2)/started \
    --out $(2)/summary.txt
endef

# make capture-test CAPTURE_DB=... CAPTURE_SRC=... CAPTURE_OUT=...
capture-test: $(VERIFY)/cells/cells.f
	@test -n "$(CAPTURE_DB)" -a -n "$(CAPTURE_SRC)" -a -n "$(CAPTURE_OUT)" || \
	    { echo "FAIL capture-test needs CAPTURE_DB, CAPTURE_SRC and CAPTURE_OUT"; exit 1; }
	$(call capture_run,$(CAPTURE_DB),$(CAPTURE_SRC),$(CAPTURE_OUT))
	$(call capture_report,$(CAPTURE_DB),$(CAPTURE_OUT))

# ------------------------------------------------------------------------------
# Release 1.4 against release 1.3
# ------------------------------------------------------------------------------
# The 1.4 database must pass. On the 1.3 database every gate is open in
# capture, so the test must fail there with no fault detected and every run
# complete.
dft-capture: $(VERIFY)/cells/cells.f
	$(call capture_run,$(CAPTURE_DFT_DB),$(CAPTURE_DFT_SRC),$(CAPTURE_ROOT)/dft)
	$(call capture_report,$(CAPTURE_DFT_DB),$(CAPTURE_ROOT)/dft)
	$(call capture_run,$(CAPTURE_BASE_DB),$(CAPTURE_BASE_SRC),$(CAPTURE_ROOT)/1g25)
	if $(call capture_report,$(CAPTURE_BASE_DB),$(CAPTURE_ROOT)/1g25); then \
	    echo "FAIL the capture test passes on $(CAPTURE_BASE_DB), whose gates are open in capture"; exit 1; fi
	@grep -Eqx 'detected 0 of [0-9]+' $(CAPTURE_ROOT)/1g25/summary.txt \
	    && grep -qx 'failed runs 0' $(CAPTURE_ROOT)/1g25/summary.txt \
	    || { echo "FAIL the capture test of $(CAPTURE_BASE_DB) detects a fault or did not run in full"; exit 1; }
	@echo "PASS the capture test detects every unit, spare-word and line-word gate fault of $(CAPTURE_DFT_DB)" \
	    "but those listed as redundant, and no fault of $(CAPTURE_BASE_DB)"
