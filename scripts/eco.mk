# ==============================================================================
# eco.mk : release 1.1, the CT0 word-map ECO on the 1.0 routed database
# ==============================================================================
# The 1.0 design stays in rtl/ and its database in ECO_BASE. The patches in eco/
# are applied to a copy of the sources, which is synthesized alone; its
# changed cones then go into the 1.0 routed database.

include tools/simulation.mk

ECO         := build/txpe-eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/01-collision-mode.patch eco/02-same-word-assertion.patch eco/03-ct0-word-map.patch \
               eco/04-bench-ct0-resets.patch
ECO_SOURCES := $(sort $(shell git ls-files rtl tb tests model 2>/dev/null)) design.json
ECO_DESIGN  := $(ECO)/design.json
ECO_BASE    := build/$(TOP)
ECO_START   := $(ECO_BASE)/route/route.odb

# The release build hands off the 1.4 database (scripts/dft.mk). The 1.1
# views come from make handoff HANDOFF_FROM=build/txpe-eco/final
# HANDOFF=build/txpe-eco/handoff, and the 1.0 views likewise from build/txpe.

eco_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(ECO_DESIGN) $(1) 2>/dev/null)

.PHONY: eco eco-src eco-synth eco-gds eco-picture eco-schedule eco-collision-base eco-assertion-base eco-collision \
        eco-reset-mutant eco-ci eco-checks eco-netlist-collision eco-signoff

eco: eco-gds

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The copy holds rtl, tb, tests and model with the patches applied, and its
# own design.json. A second design.json in ECO names the same files from the
# project's root, for the sign-off configuration.
eco-src: $(ECO_DESIGN)

$(ECO)/src.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_SOURCES),$(ECO_PATCHES))

$(ECO_DESIGN): $(ECO)/src.sha
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' design.json $(ECO_SRC) $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the base's script and constraints
# ------------------------------------------------------------------------------
eco-synth: $(ECO)/synth/synth.v

$(ECO)/synth/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$@,$(call eco_list,files) $(SDC_FUNC) $(TOOL_FILES),$(TOP) $(THREADS) $(call eco_list,files))

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.sha
	rm -f $@
	printf '%s\n' $(call eco_list,files) > $(ECO)/synth/files.f
	$(call run_synthesis,$(ECO)/synth/files.f,$(SDC_FUNC),$(ECO)/synth)

# ------------------------------------------------------------------------------
# Changed cones as edits of the 1.0 database
# ------------------------------------------------------------------------------
$(ECO)/eco/edits.tcl: $(ECO_BASE)/synth/synth.v $(ECO)/synth/synth.v $(ECO_START) flow/eco_cones.py
	mkdir -p $(dir $@)
	rm -f $@
	python3 flow/eco_cones.py --base $(ECO_BASE)/synth/synth.v --patched $(ECO)/synth/synth.v \
	    --start-def $(ECO_BASE)/route/route.def --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	    --tcl $@ --summary $(ECO)/eco/cones.json | tee $(ECO)/eco/cones.txt

# ------------------------------------------------------------------------------
# ECO stage: edits, sweep, placement, incremental route, repair if needed
# ------------------------------------------------------------------------------
$(ECO)/route/inputs.sha: $(ECO_START) $(ECO)/eco/edits.tcl FORCE
	$(call stamp,$@,$(ECO_START) $(ECO)/eco/edits.tcl flow/eco.tcl $(FLOW_LATE),$(TOP) $(THREADS) $(SCENES))

$(ECO)/route/route.odb: $(ECO)/route/inputs.sha
	rm -f $@
	ECO_EDITS=$(ECO)/eco/edits.tcl $(SCENES) $(call run_layout,flow/eco.tcl,$(ECO_START),$(ECO)/route)

# ------------------------------------------------------------------------------
# Fill, extracted timing and reports, as for the base
# ------------------------------------------------------------------------------
$(ECO)/final/inputs.sha: $(ECO)/route/route.odb FORCE
	$(call stamp,$@,$< flow/final.tcl $(FLOW_LATE),$(TOP) $(THREADS) $(SCENES_FINAL))

$(ECO)/final/final.odb: $(ECO)/final/inputs.sha
	rm -f $@
	$(SCENES_FINAL) $(call run_layout,flow/final.tcl,$(ECO)/route/route.odb,$(ECO)/final)

eco-gds: $(ECO)/final/final.gds

$(ECO)/final/gds.sha: $(ECO)/final/final.odb FORCE
	$(call stamp,$@,$(ECO)/final/final.def flow/stream.py Makefile,$(PLATFORM_DIR))

$(ECO)/final/final.gds: $(ECO)/final/gds.sha
	rm -f $@
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(ECO)/final/final.def \
	    --black-box 'fake.*' --out $@ > $(ECO)/final/stream.log 2>&1

# ------------------------------------------------------------------------------
# Close-up of the new and removed cells, a generated file that is committed
# ------------------------------------------------------------------------------
eco-picture: doc/eco_cells.png

doc/eco_cells.png: $(ECO)/final/final.odb $(ECO_BASE)/route/route.odb flow/eco_picture.py flow/picture.py
	$(PYTHON_EXE) flow/eco_picture.py --platform $(PLATFORM_DIR) --def $(ECO)/final/final.def \
	    --start-def $(ECO_BASE)/route/route.def --width 450 --out $@

# ------------------------------------------------------------------------------
# Checks of the collision mode, the assertions and the new map
# ------------------------------------------------------------------------------
ECO_RUNS   := $(patsubst +test=%,%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))'))
ECO_PERIOD := +period_ns=0.889
ECO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v \
              tb/models/ICGx1_ASAP7_75t_R.v

# Each bench run in the four-state simulator: $(call eco_runs,FILE_LIST,OUT_DIR,EXTRA_ARGUMENTS).
# A summary line gives the run, the exit status, the bench's failures, the
# assertion failures, the output samples that were unknown, and the verdict.
ECO_ASSERTIONS := a_no_same_word|a_ct0_idle_after_reset

define eco_runs
for run in $(ECO_RUNS); do \
    $(call run_simulation_status,$(1),txpe_tb,$(2)/$$run.log,$(3) +test=$$run $(ECO_PERIOD)); \
    echo "$$run $$? $$(grep -c 'BENCH FAIL' $(2)/$$run.log) $$(grep -E -c '$(ECO_ASSERTIONS)' $(2)/$$run.log) \
        $$(grep -c 'is (x, x)' $(2)/$$run.log) $$(grep -qx 'BENCH PASS' $(2)/$$run.log && echo pass || echo fail)"; \
done
endef

eco-schedule:
	! python3 eco/ct0_schedule.py --map 1.0
	python3 eco/ct0_schedule.py --map 1.1
	@echo "PASS CT0 schedule: same-word cycles with the 1.0 map, none with the 1.1 map"

# The 1.0 RTL with the collision mode: every run must fail
eco-collision-base:
	rm -rf $(ECO)/collision-base
	mkdir -p $(ECO)/collision-base
	printf '%s\n' $(RTL_FILES) $(ECO_MODELS) tb/txpe_tb.sv > $(ECO)/collision-base/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call eco_runs,$(ECO)/collision-base/files.f,$(ECO)/collision-base,$(call sim_define,REGFILE_COLLISION)); } \
	  | column -t | tee $(ECO)/collision-base/summary.txt
	@test $$(grep -c ' pass$$' $(ECO)/collision-base/summary.txt) -eq 0 || \
	    { echo "FAIL a run of the 1.0 RTL passes with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.0 RTL fails with the collision mode"

# The 1.0 RTL with the same-word assertion alone: it must fire in every run
eco-assertion-base:
	rm -rf $(ECO)/assertion-base
	mkdir -p $(ECO)/assertion-base/src
	tar cf - rtl tb | tar xf - -C $(ECO)/assertion-base/src
	patch -s -p1 -d $(ECO)/assertion-base/src < eco/02-same-word-assertion.patch
	printf '$(ECO)/assertion-base/src/%s\n' $(RTL_FILES) $(ECO_MODELS) tb/txpe_tb.sv > $(ECO)/assertion-base/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call eco_runs,$(ECO)/assertion-base/files.f,$(ECO)/assertion-base,); } \
	  | column -t | tee $(ECO)/assertion-base/summary.txt
	@test $$(awk 'NR > 1 && $$4 == 0' $(ECO)/assertion-base/summary.txt | wc -l) -eq 0 || \
	    { echo "FAIL the same-word assertion stays silent in a run of the 1.0 RTL"; exit 1; }
	@grep -h -o -E '[a-z_.]*($(ECO_ASSERTIONS))' $(ECO)/assertion-base/*.log | sort | uniq -c
	@echo "PASS the same-word assertion fires in every run of the 1.0 RTL"

# The patched RTL with the collision mode on: every run must pass
eco-collision: $(ECO_DESIGN)
	rm -rf $(ECO)/collision
	mkdir -p $(ECO)/collision
	printf '%s\n' $(call eco_list,files) $(addprefix $(ECO_SRC)/,$(ECO_MODELS)) $(call eco_list,bench) \
	    > $(ECO)/collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call eco_runs,$(ECO)/collision/files.f,$(ECO)/collision,); } \
	  | column -t | tee $(ECO)/collision/summary.txt
	@test $$(awk 'NR > 1 && ($$2 != 0 || $$6 != "pass")' $(ECO)/collision/summary.txt | wc -l) -eq 0 || \
	    { echo "FAIL a run of the patched RTL fails with the collision mode"; exit 1; }
	@echo "PASS every run of the patched RTL passes with the collision mode and its assertions"

# The reset rule of CT0 against a copy whose write enable keeps its value in
# reset: the assertion must fire
eco-reset-mutant: $(ECO_DESIGN)
	rm -rf $(ECO)/reset-mutant
	mkdir -p $(ECO)/reset-mutant
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO)/reset-mutant/
	grep -q '^      ct_write         <= 1.b0;' $(ECO)/reset-mutant/rtl/txpe_fwd.sv
	sed -i '0,/^      ct_write         <= 1.b0;/{/^      ct_write         <= 1.b0;/d}' $(ECO)/reset-mutant/rtl/txpe_fwd.sv
	printf '$(ECO)/reset-mutant/%s\n' $(RTL_FILES) $(ECO_MODELS) tb/txpe_tb.sv > $(ECO)/reset-mutant/files.f
	$(call run_simulation_status,$(ECO)/reset-mutant/files.f,txpe_tb,$(ECO)/reset-mutant/core_reset.log,+test=core_reset $(ECO_PERIOD)); \
	    grep -q 'a_ct0_idle_after_reset' $(ECO)/reset-mutant/core_reset.log || \
	    { echo "FAIL the CT0 reset assertion stays silent with the write enable kept in reset"; exit 1; }
	@echo "PASS the CT0 reset assertion fires when the write enable is kept in reset"

# ------------------------------------------------------------------------------
# CI of the patched copy
# ------------------------------------------------------------------------------
eco-ci: eco-schedule eco-collision-base eco-assertion-base eco-collision eco-reset-mutant
	rm -rf build/signoff-eco-ci
	signoff run signoff/txpe_eco.toml --only $(CI_SIGNOFF) --out build/signoff-eco-ci

# ------------------------------------------------------------------------------
# Own checks on the ECO database
# ------------------------------------------------------------------------------
# The base's rules run with BUILD set to the ECO folder, the patched RTL and
# models, and the ECO's stage outputs taken as they are.
ECO_MAKE = $(MAKE) BUILD=$(ECO) RTL_FILES="$(call eco_list,files)" \
    MACRO_MODELS="$(addprefix $(ECO_SRC)/,tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v)" \
    -o $(ECO)/synth/synth.v -o $(ECO)/route/route.odb -o $(ECO)/final/final.odb -o $(ECO)/final/final.gds

eco-checks: $(ECO)/final/final.gds
	$(ECO_MAKE) -k reports xcheck scan-shift REPORT_STAGE=final SCAN_DB=$(ECO)/final/final.odb
	$(MAKE) eco-netlist-collision
	@status=0; for bench in $(sort $(wildcard $(ECO_SRC)/tests/unit/*/run.sh)); do \
	    if bash $$bench > /dev/null 2>&1; then echo "PASS $$bench"; else echo "FAIL $$bench"; status=1; fi; \
	done; exit $$status

# Every bench run on the routed netlist of the ECO database, in four states
# from an unknown start, with the collision mode of the patched copy
eco-netlist-collision: $(ECO)/final/final.gds
	$(ECO_MAKE) $(ECO)/verify/scan/layout.v $(ECO)/verify/cells/cells.f SCAN_DB=$(ECO)/final/final.odb
	rm -rf $(ECO)/netlist-collision
	mkdir -p $(ECO)/netlist-collision
	{ printf '%s\n' $(ECO)/verify/scan/layout.v $(addprefix $(ECO_SRC)/,$(filter-out %ICGx1_ASAP7_75t_R.v,$(ECO_MODELS))) \
	    $(call eco_list,bench); cat $(ECO)/verify/cells/cells.f; } > $(ECO)/netlist-collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call eco_runs,$(ECO)/netlist-collision/files.f,$(ECO)/netlist-collision,); } \
	  | column -t | tee $(ECO)/netlist-collision/summary.txt
	@test $$(awk 'NR > 1 && ($$2 != 0 || $$6 != "pass")' $(ECO)/netlist-collision/summary.txt | wc -l) -eq 0 || \
	    { echo "FAIL a run of the ECO routed netlist fails with the collision mode"; exit 1; }
	@echo "PASS every run of the ECO routed netlist passes with the collision mode"

# ------------------------------------------------------------------------------
# Sign-off of the ECO configuration
# ------------------------------------------------------------------------------
eco-signoff: $(ECO)/final/final.gds
	signoff run signoff/txpe_eco.toml --release --out build/signoff-eco
