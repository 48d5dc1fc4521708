# ==============================================================================
# verify.mk : four-state reset check and scan shift simulation
# ==============================================================================

VERIFY       := $(BUILD)/verify
CELL_DIR     := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v

.PHONY: xcheck scan-shift unit

# ------------------------------------------------------------------------------
# Kit cell models
# ------------------------------------------------------------------------------
# The kit models the RVT cells only. The LVT and SLVT cells have the same
# function, so copies with their names are made in the build folder.
CELL_FILES := $(filter-out %/dff.v %/empty.v,$(wildcard $(CELL_DIR)/*.v))

$(VERIFY)/cells/cells.f: $(CELL_FILES)
	@test -n "$(CELL_FILES)" || { echo "FAIL no cell models in $(CELL_DIR)"; exit 1; }
	mkdir -p $(dir $@)
	for vt in L SL; do cat $(CELL_FILES) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(dir $@)cells_$$vt.v; done
	printf -- '-v %s\n' $(CELL_FILES) $(abspath $(dir $@))/cells_L.v $(abspath $(dir $@))/cells_SL.v > $@

# ------------------------------------------------------------------------------
# Four-state reset check: RTL and synthesized netlist
# ------------------------------------------------------------------------------
# The RTL run takes an unknown gated clock as a rising edge, so a clock gate
# that stays shut in reset shows only in the netlist run, where the kit's
# flops keep X on such an edge.
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(BUILD)/synth/synth.v
XCHECK_BENCH   := tests/xcheck/txpe_xcheck_tb.sv

xcheck: $(VERIFY)/cells/cells.f $(XCHECK_NETLIST) $(XCHECK_BENCH)
	mkdir -p $(VERIFY)/xcheck
	printf '%s\n' $(XCHECK_RTL) $(MACRO_MODELS) $(XCHECK_BENCH) | cat - $< > $(VERIFY)/xcheck/rtl.f
	printf '%s\n' $(XCHECK_NETLIST) $(MACRO_MODELS) $(XCHECK_BENCH) | cat - $< > $(VERIFY)/xcheck/netlist.f
	$(call run_simulation,$(VERIFY)/xcheck/rtl.f,txpe_xcheck_tb,$(VERIFY)/xcheck/rtl.log)
	grep -qx 'XCHECK PASS' $(VERIFY)/xcheck/rtl.log || { tail -n 30 $(VERIFY)/xcheck/rtl.log; exit 1; }
	@echo "PASS four-state reset check on the RTL"
	$(call run_simulation,$(VERIFY)/xcheck/netlist.f,txpe_xcheck_tb,$(VERIFY)/xcheck/netlist.log)
	grep -qx 'XCHECK PASS' $(VERIFY)/xcheck/netlist.log || { tail -n 30 $(VERIFY)/xcheck/netlist.log; exit 1; }
	@echo "PASS four-state reset check on $(XCHECK_NETLIST)"

# ------------------------------------------------------------------------------
# Scan shift through every chain of the routed design
# ------------------------------------------------------------------------------
SCAN_DB       ?= $(BUILD)/final/final.odb
SCAN_NETLIST  ?= $(VERIFY)/scan/layout.v
SCAN_BENCH    := tests/scan/txpe_scan_tb.sv
SCAN_PLUSARGS := +lengths=$(VERIFY)/scan/lengths.hex +inversions=$(VERIFY)/scan/inversions.hex

$(VERIFY)/scan/layout.v: $(SCAN_DB) scripts/layout_netlist.tcl
	mkdir -p $(dir $@)
	rm -f $@
	$(call run_layout_script,scripts/layout_netlist.tcl,$<,$@)

# Lengths and inversions as the database wires the chains, in hex, one line a
# chain; the walk fails on a broken chain or a scan flop left out.
$(VERIFY)/scan/chains.txt: $(SCAN_DB) tests/scan/scan_chains.tcl flow/scan.tcl
	mkdir -p $(dir $@)
	rm -f $@ $(dir $@)lengths.hex $(dir $@)inversions.hex
	$(call run_layout_script,tests/scan/scan_chains.tcl,$<,$@)

scan-shift: $(VERIFY)/cells/cells.f $(SCAN_NETLIST) $(VERIFY)/scan/chains.txt $(SCAN_BENCH)
	printf '%s\n' $(SCAN_NETLIST) $(MACRO_MODELS) $(SCAN_BENCH) | cat - $< > $(VERIFY)/scan/files.f
	$(call run_simulation,$(VERIFY)/scan/files.f,txpe_scan_tb,$(VERIFY)/scan/shift.log,$(SCAN_PLUSARGS))
	grep -qx 'SCAN PASS' $(VERIFY)/scan/shift.log || { tail -n 30 $(VERIFY)/scan/shift.log; exit 1; }
	@grep '^chain' $(VERIFY)/scan/shift.log
	@tail -n 2 $(VERIFY)/scan/chains.txt
	@echo "PASS scan shift through 16 chains of $(SCAN_NETLIST)"

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------
# Each bench builds and runs itself and fails unless its run prints PASS.
UNIT_BENCHES := $(sort $(wildcard tests/unit/*/run.sh))

unit:
	@test -n "$(UNIT_BENCHES)" || { echo "FAIL no unit benches in tests/unit"; exit 1; }
	@status=0; for bench in $(UNIT_BENCHES); do \
	    if bash $$bench > /dev/null 2>&1; then echo "PASS $$bench"; else echo "FAIL $$bench"; status=1; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Internal-rule assertions against known mutants
# ------------------------------------------------------------------------------
.PHONY: mutant-asserts

mutant-asserts:
	bash tests/mutants/run.sh
