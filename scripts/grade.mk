# ==============================================================================
# grade.mk : release 1.3, the 1.25 GHz speed grade of release 1.2
# ==============================================================================
# The 1.0 sources stay as they are. A copy of the project gets the patches of
# eco/ and power/, then those of grade/, and runs the project's own flow from
# synthesis to GDS on the regrown floorplan, into GRD.

GRD          := build/txpe-1g25
GRD_SRC      := $(GRD)/src
GRD_PATCHES   = $(PWR_PATCHES) $(sort $(wildcard grade/*.patch))
GRD_DESIGN   := $(GRD)/design.json
GRD_BUILD    := $(CURDIR)/$(GRD)
GRD_MAKE      = $(MAKE) --no-print-directory -C $(GRD_SRC) BUILD=$(GRD_BUILD) PIN_SOURCE_DEF=$(PWR_PINS)
GRD_PERIOD   := +period_ns=0.8
GRD_SDC      := $(GRD_SRC)/constraints/txpe_func.sdc
GRD_SDC_SHIFT := $(GRD_SRC)/constraints/txpe_shift.sdc
# The 1.2 copy's design file, named here since power.mk is read after this file
GRD_BASE     := build/txpe-power/design.json


grd_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(GRD_DESIGN) $(1) 2>/dev/null)

.PHONY: grade grade-src grade-synth grade-place grade-route grade-gds grade-picture grade-collision grade-mutants \
        grade-reset-sweep grade-status-proof grade-status-bench grade-ci grade-checks grade-netlist-collision grade-paths grade-paths-ss grade-paths-ff grade-report \
        grade-handoff grade-signoff grade-check grade-placed grade-early grade-faults

grade: grade-gds

# ------------------------------------------------------------------------------
# Patched copy of the project
# ------------------------------------------------------------------------------
# A second design.json in GRD names the copy's files from the project's root,
# for the sign-off configuration.
grade-src: $(GRD_DESIGN)

$(GRD)/src.sha: FORCE
	$(call stamp,$@,$(GRD_PATCHES) $(PWR_SOURCES),$(GRD_PATCHES) $(PWR_SOURCES))

$(GRD_DESIGN): $(GRD)/src.sha
	rm -rf $(GRD_SRC) $@
	mkdir -p $(GRD_SRC)
	@tar cf - $(PWR_SOURCES) | tar xf - -C $(GRD_SRC)
	for patch in $(GRD_PATCHES); do patch -s -p1 -d $(GRD_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(GRD_SRC)/design.json $(GRD_SRC) $@

# ------------------------------------------------------------------------------
# The flow in the copy, stage by stage as for the base
# ------------------------------------------------------------------------------
grade-synth: $(GRD_DESIGN)
	$(GRD_MAKE) synth

# The floorplan takes the pin order and spacing of release 1.2, whose pins are
# those of the 1.1 route DEF, and moves each pin with its edge's group
grade-place: $(GRD_DESIGN) build/txpe-eco/route/route.odb
	$(GRD_MAKE) place

grade-route: $(GRD_DESIGN) build/txpe-eco/route/route.odb
	$(GRD_MAKE) route

grade-gds: $(GRD_DESIGN) build/txpe-eco/route/route.odb
	$(GRD_MAKE) gds

grade-picture: grade-gds
	$(PYTHON_EXE) flow/picture.py --platform $(PLATFORM_DIR) --def $(GRD)/final/final.def --out doc/layout_1_3.png \
	    > $(GRD)/final/picture.log 2>&1 || { tail -n 20 $(GRD)/final/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# RTL checks of the copy
# ------------------------------------------------------------------------------
# Each bench run in the four-state simulator at 800 ps: $(call grd_runs,FILE_LIST,OUT_DIR).
# A summary line gives the run, the exit status, the bench's failures, the
# assertion failures, the output samples that were unknown, and the verdict.
define grd_runs
for run in $(ECO_RUNS); do \
    $(call run_simulation_status,$(1),txpe_tb,$(2)/$$run.log,+test=$$run $(GRD_PERIOD)); \
    echo "$$run $$? $$(grep -c 'BENCH FAIL' $(2)/$$run.log) $$(grep -c 'ProcAssertFail' $(2)/$$run.log) \
        $$(grep -c 'is (x, x)' $(2)/$$run.log) $$(grep -qx 'BENCH PASS' $(2)/$$run.log && echo pass || echo fail)"; \
done
endef

# Every bench run of the 1.3 RTL, with the collision mode and every assertion
grade-collision: $(GRD_DESIGN)
	rm -rf $(GRD)/collision
	mkdir -p $(GRD)/collision
	printf '%s\n' $(call grd_list,files) $(addprefix $(GRD_SRC)/,$(ECO_MODELS)) $(call grd_list,bench) \
	    > $(GRD)/collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call grd_runs,$(GRD)/collision/files.f,$(GRD)/collision); } \
	  | column -t | tee $(GRD)/collision/summary.txt
	@test $$($(call pwr_failures,$(GRD)/collision/summary.txt)) -eq 0 || \
	    { echo "FAIL a run of the 1.3 RTL fails with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.3 RTL passes with the collision mode and its assertions"

# The core and fabric reset runs over clk periods of 0.780 to 0.900 ns in
# 5 ps steps. Every run of the 1.3 RTL must pass, and some core reset run of
# the 1.2 RTL must fail on its false status event (design review DR-45).
GRD_SWEEP := $(shell python3 -c 'print(" ".join("%.3f" % (0.78 + 0.005 * i) for i in range(25)))')

grade-reset-sweep: $(GRD_DESIGN) $(GRD_BASE)
	rm -rf $(GRD)/reset-sweep
	mkdir -p $(GRD)/reset-sweep
	printf '%s\n' $(call grd_list,files) $(addprefix $(GRD_SRC)/,$(ECO_MODELS)) $(call grd_list,bench) \
	    > $(GRD)/reset-sweep/files_1_3.f
	printf '%s\n' $(call pwr_list,files) $(addprefix $(PWR_SRC)/,$(ECO_MODELS)) $(call pwr_list,bench) \
	    > $(GRD)/reset-sweep/files_1_2.f
	@for release in 1_3 1_2; do \
	    for run in core_reset fabric_reset; do \
	        for period in $(GRD_SWEEP); do \
	            $(call run_simulation_status,$(GRD)/reset-sweep/files_$$release.f,txpe_tb,$(GRD)/reset-sweep/$${release}_$${run}_$$period.log,+test=$$run +period_ns=$$period); \
	            status=$$?; grep -qx 'BENCH PASS' $(GRD)/reset-sweep/$${release}_$${run}_$$period.log && test $$status -eq 0 \
	                && echo "$$release $$run $$period pass" || echo "$$release $$run $$period fail"; \
	        done; \
	    done; \
	done | tee $(GRD)/reset-sweep/summary.txt
	@test $$(grep -c '^1_3 .* fail$$' $(GRD)/reset-sweep/summary.txt) -eq 0 || \
	    { echo "FAIL a reset run of the 1.3 RTL fails in the sweep"; exit 1; }
	@test $$(grep -c '^1_3 .* pass$$' $(GRD)/reset-sweep/summary.txt) -eq 50 || \
	    { echo "FAIL the sweep did not run 50 reset runs of the 1.3 RTL"; exit 1; }
	@test $$(grep -c '^1_2 core_reset .* fail$$' $(GRD)/reset-sweep/summary.txt) -gt 0 || \
	    { echo "FAIL no core reset run of the 1.2 RTL fails in the sweep"; exit 1; }
	@echo "PASS every reset run of the 1.3 RTL passes over the sweep, and the 1.2 RTL fails" \
	    "$$(grep -c '^1_2 core_reset .* fail$$' $(GRD)/reset-sweep/summary.txt) core reset runs"

# The core side's status toggles, proved by k-induction for any input: each
# flip holds for four core cycles and follows every event within four edges
# (design review DR-53). The 1.3 RTL must pass, and the 1.2 RTL must fail the
# hold, because two framing errors can come two cycles apart.
GRD_PROOF        := $(GRD)/status-proof
GRD_PROOF_HOLD    = $(shell grep -n 'since_flip\[index\] >= ' tests/formal/status_hold.sv | cut -d: -f1)

define run_status_proof
rm -rf $(GRD_PROOF)/$(1)
mkdir -p $(GRD_PROOF)/$(1)
sed 's|^RTL/|$(CURDIR)/$(2)/|' tests/formal/status_hold.sby > $(GRD_PROOF)/$(1)/status_hold.sby
cp tests/formal/status_hold.sv $(GRD_PROOF)/$(1)/
cd $(GRD_PROOF)/$(1) && { sby -f status_hold.sby > proof.log 2>&1; echo $$? > status; }
endef

grade-status-proof: $(GRD_DESIGN) $(GRD_BASE)
	@test -n "$(GRD_PROOF_HOLD)" || { echo "FAIL the hold assertion is not found in tests/formal/status_hold.sv"; exit 1; }
	$(call run_status_proof,1_3,$(GRD_SRC)/rtl)
	$(call run_status_proof,1_2,$(PWR_SRC)/rtl)
	@test "$$(cat $(GRD_PROOF)/1_3/status)" -eq 0 && grep -q 'DONE (PASS' $(GRD_PROOF)/1_3/proof.log || \
	    { tail -n 20 $(GRD_PROOF)/1_3/proof.log; echo "FAIL the status proof of the 1.3 RTL did not pass"; exit 1; }
	@test "$$(cat $(GRD_PROOF)/1_2/status)" -eq 2 && \
	    grep -q 'failed assertion .*status_hold.sv:$(GRD_PROOF_HOLD)\.' $(GRD_PROOF)/1_2/proof.log || \
	    { tail -n 20 $(GRD_PROOF)/1_2/proof.log; echo "FAIL the status proof of the 1.2 RTL did not fail on the hold"; exit 1; }
	@echo "PASS the status toggles of the 1.3 RTL hold and lose no event, and the 1.2 RTL fails the hold"

# The status unit bench sweeps the phase of fab_clk against pulses two to
# eight cycles apart. The 1.3 RTL must pass at 800 ps. With the core side of
# the status link of 1.2 in its place, it must fail at 889 ps on framing
# errors two cycles apart (DR-53); the 1.2 reset network lacks the return
# that the bench builds.
grade-status-bench: $(GRD_DESIGN) $(GRD_BASE)
	rm -rf $(GRD)/status-bench
	mkdir -p $(GRD)/status-bench/rtl_1_2
	cp $(GRD_SRC)/rtl/*.sv $(GRD)/status-bench/rtl_1_2/
	cp $(PWR_SRC)/rtl/txpe_regs_core.sv $(GRD)/status-bench/rtl_1_2/
	CORE_PERIOD_NS=0.8 bash $(GRD_SRC)/tests/unit/status/run.sh > $(GRD)/status-bench/1_3.log 2>&1 || \
	    { tail -n 20 $(GRD)/status-bench/1_3.log; echo "FAIL the status bench fails on the 1.3 RTL"; exit 1; }
	RTL_DIR=$(CURDIR)/$(GRD)/status-bench/rtl_1_2 CORE_PERIOD_NS=0.889 bash $(GRD_SRC)/tests/unit/status/run.sh \
	    > $(GRD)/status-bench/1_2.log 2>&1; test $$? -ne 0
	@grep -q '^FAIL case .*gap 2' $(GRD)/status-bench/1_2.log || \
	    { tail -n 20 $(GRD)/status-bench/1_2.log; echo "FAIL the status bench did not find the 1.2 miss at gap 2"; exit 1; }
	@echo "PASS the status bench passes on the 1.3 RTL, and the 1.2 RTL misses" \
	    "$$(grep -c '^FAIL case' $(GRD)/status-bench/1_2.log) framing error pairs"

# The assertions of the gates and of the cut against mutants of the copy
grade-mutants: $(GRD_DESIGN)
	$(GRD_MAKE) mutant-asserts

# ------------------------------------------------------------------------------
# Gates on the 1.3 placed database, which release 1.4 keeps
# ------------------------------------------------------------------------------
# Floorplan and scan targets before and after the register copies
grade-check: grade-place
	$(GRD_MAKE) check check-clone

# Unconstrained endpoints, constraints that match nothing, macros and supplies
grade-placed: grade-place
	$(GRD_MAKE) placed-checks

grade-early: grade-place
	rm -rf build/signoff-1g25-early
	signoff run signoff/txpe_1g25.toml --early $(GRD)/place/place.def --out build/signoff-1g25-early

# Each gate on a bad copy of the placed database or of the constraints, where
# it must fail: a west pin above the input banks, one macro over another, one
# open supply pin, no outputs delays on smp_*, a constraint on a port that
# does not exist, and no taps in the lower half
GRD_FAULTS := $(GRD)/faults

grade-faults: grade-place
	rm -rf $(GRD_FAULTS) build/signoff-1g25-faults
	mkdir -p $(GRD_FAULTS)
	$(call run_report,scripts/make_faults.tcl,$(GRD)/place/place.odb,$(GRD_SDC),place,$(GRD_FAULTS)/faults.txt)
	sed '/^set_output_delay .*$$samples_out$$/d' $(GRD_SDC) > $(GRD_FAULTS)/no_sample_delay_func.sdc
	test $$(diff $(GRD_SDC) $(GRD_FAULTS)/no_sample_delay_func.sdc | grep -c '^<') -eq 2
	{ cat $(GRD_SDC); echo 'set_false_path -to [get_ports smp_spare]'; } > $(GRD_FAULTS)/unknown_port_func.sdc
	$(call expect_failure,scripts/check_floorplan.tcl,$(GRD_FAULTS)/pin_off_side.odb,$(GRD_SDC),$(GRD_FAULTS)/floorplan.txt,^FAIL pin_sides .*blk_in_valid)
	$(call expect_failure,scripts/check_layout.tcl,$(GRD_FAULTS)/macro_overlap.odb,$(GRD_SDC),$(GRD_FAULTS)/macro.txt,^FAIL macro_overlap )
	$(call expect_failure,scripts/check_layout.tcl,$(GRD_FAULTS)/supply_open.odb,$(GRD_SDC),$(GRD_FAULTS)/supply.txt,^FAIL supply_connected )
	$(call expect_failure,scripts/check_constraints.tcl,$(GRD)/place/place.odb,$(GRD_FAULTS)/no_sample_delay_func.sdc,$(GRD_FAULTS)/unconstrained.txt,^FAIL +[0-9]+ unconstrained endpoint)
	$(call run_report,scripts/check_constraints.tcl,$(GRD)/place/place.odb,$(GRD_FAULTS)/unknown_port_func.sdc,place,$(GRD_FAULTS)/unmatched.txt)
	grep -HE '$(SDC_UNMATCHED)' $(GRD_FAULTS)/unmatched.log | grep smp_spare \
	    && echo "PASS the unmatched-constraint scan finds the constraint on smp_spare" \
	    || { echo "FAIL the unmatched-constraint scan misses the constraint on smp_spare"; exit 1; }
	signoff run signoff/txpe_1g25.toml --early $(GRD_FAULTS)/no_taps.def --out build/signoff-1g25-faults \
	    > $(GRD_FAULTS)/early.txt 2>&1; test $$? -ne 0 && grep -E '^FAIL +placement' $(GRD_FAULTS)/early.txt \
	    && echo "PASS the early sign-off fails on no_taps.def" \
	    || { tail -n 20 $(GRD_FAULTS)/early.txt; echo "FAIL the early sign-off passes no_taps.def, or fails otherwise"; exit 1; }

# ------------------------------------------------------------------------------
# CI of the copy
# ------------------------------------------------------------------------------
grade-ci: grade-collision grade-reset-sweep grade-status-proof grade-status-bench grade-mutants
	rm -rf build/signoff-1g25-ci
	signoff run signoff/txpe_1g25.toml --only $(CI_SIGNOFF) --out build/signoff-1g25-ci

# ------------------------------------------------------------------------------
# Own checks on the 1.3 database
# ------------------------------------------------------------------------------
# Every stage keeps 25 ps of setup slack (specification, section 9)
grade-checks: grade-gds
	STAGE_SLACK_MARGIN=25 $(GRD_MAKE) -k reports xcheck scan-shift unit REPORT_STAGE=final \
	    SCAN_DB=$(GRD_BUILD)/final/final.odb
	$(MAKE) grade-mutants grade-netlist-collision grade-paths

# Worst path of each class, setup at SS and hold at FF, one corner a session
grade-paths: grade-paths-ss grade-paths-ff

grade-paths-ss: grade-gds
	$(call run_report,scripts/report_path_classes.tcl,$(GRD)/final/final.odb,$(GRD_SDC),final,$(GRD)/reports/path_classes.txt)

grade-paths-ff: export PATH_CHECK := hold
grade-paths-ff: export FLOW_CORNERS := fast
grade-paths-ff: grade-gds
	$(call run_report,scripts/report_path_classes.tcl,$(GRD)/final/final.odb,$(GRD_SDC),final,$(GRD)/reports/path_classes_ff.txt)

# Every bench run on the routed netlist of the 1.3 database, in four states
# from an unknown start, with the collision mode of the copy
grade-netlist-collision: grade-gds
	$(GRD_MAKE) $(GRD_BUILD)/verify/scan/layout.v $(GRD_BUILD)/verify/cells/cells.f SCAN_DB=$(GRD_BUILD)/final/final.odb
	rm -rf $(GRD)/netlist-collision
	mkdir -p $(GRD)/netlist-collision
	{ printf '%s\n' $(GRD)/verify/scan/layout.v $(addprefix $(GRD_SRC)/,$(filter-out %ICGx1_ASAP7_75t_R.v,$(ECO_MODELS))) \
	    $(call grd_list,bench); cat $(GRD)/verify/cells/cells.f; } > $(GRD)/netlist-collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call grd_runs,$(GRD)/netlist-collision/files.f,$(GRD)/netlist-collision); } \
	  | column -t | tee $(GRD)/netlist-collision/summary.txt
	@test $$($(call pwr_failures,$(GRD)/netlist-collision/summary.txt)) -eq 0 || \
	    { echo "FAIL a run of the 1.3 routed netlist fails with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.3 routed netlist passes with the collision mode"

# Workload power by class, unit, macro and gate, from the sign-off runs of
# release 1.2 and 1.3 in build/signoff-power and build/signoff-1g25
grade-report:
	@mkdir -p $(GRD)/reports
	python3 scripts/power_breakdown.py --instances build/signoff-1g25/power/instances.tsv \
	    --activity build/signoff-1g25/activity/activity.tcl --netlist $(GRD)/final/final.v \
	    --limits signoff/txpe_1g25.limits.toml --base-instances build/signoff-power/power/instances.tsv \
	    --base-activity build/signoff-power/activity/activity.tcl > $(GRD)/reports/power.txt
	@cat $(GRD)/reports/power.txt

# The 1.2 views stay buildable beside those of 1.3
power-handoff: power-gds
	$(MAKE) handoff HANDOFF_FROM=$(PWR)/final HANDOFF=$(PWR)/handoff HANDOFF_SDC=$(SDC_FUNC) HANDOFF_SDC_SHIFT=$(SDC_SHIFT)

# The 1.3 views, with the 1.3 constraints
grade-handoff: grade-gds
	$(MAKE) handoff model-accuracy HANDOFF_FROM=$(GRD)/final HANDOFF=$(GRD)/handoff \
	    HANDOFF_SDC=$(GRD_SDC) HANDOFF_SDC_SHIFT=$(GRD_SDC_SHIFT)

# ------------------------------------------------------------------------------
# Sign-off of the 1.3 configuration
# ------------------------------------------------------------------------------
grade-signoff: grade-gds
	rm -rf build/signoff-1g25
	signoff run signoff/txpe_1g25.toml --release --out build/signoff-1g25
