# ==============================================================================
# power.mk : release 1.2, power recovery as a full re-implementation
# ==============================================================================
# The 1.0 sources stay as they are. A copy of the project gets the 1.1
# patches of eco/ and then the 1.2 patches of power/, and runs the project's
# own flow from synthesis to GDS on the 1.0 floorplan, into PWR.

PWR          := build/txpe-power
PWR_SRC      := $(PWR)/src
PWR_PATCHES  := eco/01-collision-mode.patch eco/02-same-word-assertion.patch eco/03-ct0-word-map.patch \
                eco/04-bench-ct0-resets.patch $(sort $(wildcard power/*.patch))
PWR_SOURCES  := $(sort $(shell git ls-files Makefile tools flow constraints scripts rtl tb tests model 2>/dev/null)) \
                design.json
PWR_DESIGN   := $(PWR)/design.json
PWR_BUILD    := $(CURDIR)/$(PWR)
PWR_PINS     := $(CURDIR)/build/txpe-eco/route/route.def
PWR_MAKE      = $(MAKE) --no-print-directory -C $(PWR_SRC) BUILD=$(PWR_BUILD) PIN_SOURCE_DEF=$(PWR_PINS)

pwr_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(PWR_DESIGN) $(1) 2>/dev/null)

.PHONY: power power-src power-synth power-place power-gds power-picture power-collision power-collision-map power-mutants \
        power-ci power-checks power-netlist-collision power-macro-clocks power-report power-signoff \
        power-check power-placed power-early

power: power-gds

# ------------------------------------------------------------------------------
# Patched copy of the project
# ------------------------------------------------------------------------------
# A second design.json in PWR names the copy's files from the project's root,
# for the sign-off configuration.
power-src: $(PWR_DESIGN)

$(PWR)/src.sha: FORCE
	$(call stamp,$@,$(PWR_PATCHES) $(PWR_SOURCES),$(PWR_PATCHES) $(PWR_SOURCES))

$(PWR_DESIGN): $(PWR)/src.sha
	rm -rf $(PWR_SRC) $@
	mkdir -p $(PWR_SRC)
	@tar cf - $(PWR_SOURCES) | tar xf - -C $(PWR_SRC)
	for patch in $(PWR_PATCHES); do patch -s -p1 -d $(PWR_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(PWR_SRC)/design.json $(PWR_SRC) $@

# ------------------------------------------------------------------------------
# The flow in the copy, stage by stage as for the base
# ------------------------------------------------------------------------------
power-synth: $(PWR_DESIGN)
	$(PWR_MAKE) synth

# The floorplan takes the pins of release 1.1, which 1.2 replaces in place
power-place: $(PWR_DESIGN) build/txpe-eco/route/route.odb
	$(PWR_MAKE) place

power-gds: $(PWR_DESIGN) build/txpe-eco/route/route.odb
	$(PWR_MAKE) gds

power-picture: $(PWR_DESIGN) build/txpe-eco/route/route.odb
	$(PWR_MAKE) $(PWR_BUILD)/final/final.gds
	$(PYTHON_EXE) flow/picture.py --platform $(PLATFORM_DIR) --def $(PWR)/final/final.def --out doc/layout_1_2.png \
	    > $(PWR)/final/picture.log 2>&1 || { tail -n 20 $(PWR)/final/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# RTL checks of the copy
# ------------------------------------------------------------------------------
# Each bench run in the four-state simulator: $(call pwr_runs,FILE_LIST,OUT_DIR).
# A summary line gives the run, the exit status, the bench's failures, the
# assertion failures, the output samples that were unknown, and the verdict.
define pwr_runs
for run in $(ECO_RUNS); do \
    $(call run_simulation_status,$(1),txpe_tb,$(2)/$$run.log,+test=$$run $(ECO_PERIOD)); \
    echo "$$run $$? $$(grep -c 'BENCH FAIL' $(2)/$$run.log) $$(grep -c 'ProcAssertFail' $(2)/$$run.log) \
        $$(grep -c 'is (x, x)' $(2)/$$run.log) $$(grep -qx 'BENCH PASS' $(2)/$$run.log && echo pass || echo fail)"; \
done
endef

# A run passes with exit status 0, no assertion failure and the bench's pass
pwr_failures = awk 'NR > 1 && ($$2 != 0 || $$4 != 0 || $$6 != "pass")' $(1) | wc -l

# Every bench run of the patched RTL, with the collision mode and every
# assertion
power-collision: $(PWR_DESIGN)
	rm -rf $(PWR)/collision
	mkdir -p $(PWR)/collision
	printf '%s\n' $(call pwr_list,files) $(addprefix $(PWR_SRC)/,$(ECO_MODELS)) $(call pwr_list,bench) \
	    > $(PWR)/collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call pwr_runs,$(PWR)/collision/files.f,$(PWR)/collision); } \
	  | column -t | tee $(PWR)/collision/summary.txt
	@test $$($(call pwr_failures,$(PWR)/collision/summary.txt)) -eq 0 || \
	    { echo "FAIL a run of the 1.2 RTL fails with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.2 RTL passes with the collision mode and its assertions"

# The 1.2 RTL with the 1.0 CT0 word map, whose same-word cycles the
# register-file model must find with its two ports on separate gated clocks:
# the workload must fail with unknown samples
power-collision-map: $(PWR_DESIGN)
	rm -rf $(PWR)/collision-map
	mkdir -p $(PWR)/collision-map
	cp -r $(PWR_SRC)/rtl $(PWR_SRC)/tb $(PWR)/collision-map/
	sed -i -e 's/^    ct_write_address <= {write_slot\[7:5\], write_slot\[4\] ^ write_slot\[0\], write_slot\[3:1\]};/    ct_write_address <= write_slot[7:1];/' \
	    -e 's/^    ct_read_address <= {read_slot\[7:5\], read_slot\[4\] ^ read_slot\[0\], read_slot\[3:1\]};/    ct_read_address <= read_slot[7:1];/' \
	    $(PWR)/collision-map/rtl/txpe_fwd.sv
	test $$(grep -c -E 'ct_(write|read)_address <= (write|read)_slot\[7:1\];' $(PWR)/collision-map/rtl/txpe_fwd.sv) -eq 2
	printf '%s\n' $(patsubst $(PWR_SRC)/%,$(PWR)/collision-map/%,$(call pwr_list,files)) \
	    $(addprefix $(PWR)/collision-map/,$(ECO_MODELS)) $(patsubst $(PWR_SRC)/%,$(PWR)/collision-map/%,$(call pwr_list,bench)) \
	    > $(PWR)/collision-map/files.f
	$(call run_simulation_status,$(PWR)/collision-map/files.f,txpe_tb,$(PWR)/collision-map/workload.log,+test=workload $(ECO_PERIOD)); \
	    status=$$?; unknown=$$(grep -c 'is (x, x)' $(PWR)/collision-map/workload.log); \
	    echo "exit $$status, unknown samples $$unknown"; \
	    test $$status -ne 0 && test $$unknown -gt 0 || \
	    { echo "FAIL the 1.2 RTL with the 1.0 CT0 map passes with the collision mode"; exit 1; }
	@echo "PASS the collision mode finds the 1.0 CT0 map's same-word cycles on separate port clocks"

# The assertions of the new gates against mutants of the copy
power-mutants: $(PWR_DESIGN)
	$(PWR_MAKE) mutant-asserts

# ------------------------------------------------------------------------------
# Gates on the 1.2 placed database
# ------------------------------------------------------------------------------
# The 1.0 floorplan with the pins of release 1.1, held to the same targets
power-check: power-place
	$(PWR_MAKE) check check-clone

power-placed: power-place
	$(PWR_MAKE) placed-checks

power-early: power-place
	rm -rf build/signoff-power-early
	signoff run signoff/txpe_power.toml --early $(PWR)/place/place.def --out build/signoff-power-early

# ------------------------------------------------------------------------------
# CI of the copy
# ------------------------------------------------------------------------------
power-ci: power-collision power-collision-map power-mutants
	rm -rf build/signoff-power-ci
	signoff run signoff/txpe_power.toml --only $(CI_SIGNOFF) --out build/signoff-power-ci

# ------------------------------------------------------------------------------
# Own checks on the 1.2 database
# ------------------------------------------------------------------------------
# Every stage keeps 25 ps of setup slack (specification, section 8)
power-checks: power-gds
	STAGE_SLACK_MARGIN=25 $(PWR_MAKE) -k reports xcheck scan-shift unit REPORT_STAGE=final \
	    SCAN_DB=$(PWR_BUILD)/final/final.odb
	$(MAKE) power-mutants power-netlist-collision power-macro-clocks

# Clock arrival at every macro clock pin against the registers, on the 1.1
# and the 1.2 database
power-macro-clocks: power-gds build/txpe-eco/final/final.odb
	$(call run_report,scripts/report_macro_clocks.tcl,build/txpe-eco/final/final.odb,$(SDC_FUNC),final,$(PWR)/reports/macro_clocks_1_1.txt)
	$(call run_report,scripts/report_macro_clocks.tcl,$(PWR)/final/final.odb,$(SDC_FUNC),final,$(PWR)/reports/macro_clocks.txt)

# Every bench run on the routed netlist of the 1.2 database, in four states
# from an unknown start, with the collision mode of the copy
power-netlist-collision: power-gds
	$(PWR_MAKE) $(PWR_BUILD)/verify/scan/layout.v $(PWR_BUILD)/verify/cells/cells.f SCAN_DB=$(PWR_BUILD)/final/final.odb
	rm -rf $(PWR)/netlist-collision
	mkdir -p $(PWR)/netlist-collision
	{ printf '%s\n' $(PWR)/verify/scan/layout.v $(addprefix $(PWR_SRC)/,$(filter-out %ICGx1_ASAP7_75t_R.v,$(ECO_MODELS))) \
	    $(call pwr_list,bench); cat $(PWR)/verify/cells/cells.f; } > $(PWR)/netlist-collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call pwr_runs,$(PWR)/netlist-collision/files.f,$(PWR)/netlist-collision); } \
	  | column -t | tee $(PWR)/netlist-collision/summary.txt
	@test $$($(call pwr_failures,$(PWR)/netlist-collision/summary.txt)) -eq 0 || \
	    { echo "FAIL a run of the 1.2 routed netlist fails with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.2 routed netlist passes with the collision mode"

# Workload power by class, unit, macro and gate, from the sign-off runs of
# release 1.1 and 1.2 in build/signoff-eco and build/signoff-power
power-report:
	@mkdir -p $(PWR)/reports
	python3 scripts/power_breakdown.py --instances build/signoff-power/power/instances.tsv \
	    --activity build/signoff-power/activity/activity.tcl --netlist $(PWR)/final/final.v \
	    --limits signoff/txpe.limits.toml --base-instances build/signoff-eco/power/instances.tsv \
	    --base-activity build/signoff-eco/activity/activity.tcl > $(PWR)/reports/power.txt
	@cat $(PWR)/reports/power.txt

# ------------------------------------------------------------------------------
# Sign-off of the 1.2 configuration
# ------------------------------------------------------------------------------
power-signoff: power-gds
	rm -rf build/signoff-power
	signoff run signoff/txpe_power.toml --release --out build/signoff-power
