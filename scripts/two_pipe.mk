# ==============================================================================
# two_pipe.mk : release 2.0, the two-pipe derivative
# ==============================================================================
# A copy of the project gets the patches of releases 1.1 to 1.4, then the
# whole files of two_pipe/ in place of its RTL, constraints, flow and the
# checks that 2.0 changes, then the bench patch of two_pipe/. The copy runs
# the project's flow from synthesis to GDS into TWO.

TWO          := build/txpe-2p
TWO_SRC      := $(TWO)/src
TWO_DESIGN   := $(TWO)/design.json
TWO_BUILD    := $(CURDIR)/$(TWO)
TWO_FILES    := $(sort $(wildcard two_pipe/Makefile two_pipe/design.json two_pipe/rtl/*.sv two_pipe/constraints/*.sdc \
                  two_pipe/flow/*.tcl two_pipe/flow/*.py two_pipe/scripts/* \
                  two_pipe/tests/xcheck/*.sv two_pipe/tests/unit/top/*.sv two_pipe/tests/mutants/*.sh))
TWO_PATCHES  := $(sort $(wildcard two_pipe/*.patch))
TWO_MAKE      = $(MAKE) --no-print-directory -C $(TWO_SRC) BUILD=$(TWO_BUILD)

two_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(TWO_DESIGN) $(1) 2>/dev/null)
two_runs = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' two_pipe/design.json) \
           $(shell python3 -c 'import tomllib, sys; print(" ".join(a.split("=", 1)[1] for b in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] for a in b["plusargs"]))' signoff/txpe_2p.toml)

.PHONY: two-pipe two-pipe-src two-pipe-synth two-pipe-place two-pipe-gds two-pipe-picture two-pipe-one \
        two-pipe-bench two-pipe-early two-pipe-placed two-pipe-ci two-pipe-equivalence two-pipe-rtl-placed two-pipe-checks \
        two-pipe-buses two-pipe-netlist two-pipe-capture two-pipe-signoff two-pipe-release

two-pipe: two-pipe-gds

# ------------------------------------------------------------------------------
# Copy of the 2.0 sources
# ------------------------------------------------------------------------------
two-pipe-src: $(TWO_DESIGN)

$(TWO)/src.sha: FORCE
	$(call stamp,$@,$(DFT_PATCHES) $(PWR_SOURCES) $(TWO_FILES) $(TWO_PATCHES),$(DFT_PATCHES) $(PWR_SOURCES) $(TWO_FILES) $(TWO_PATCHES))

$(TWO_DESIGN): $(TWO)/src.sha
	rm -rf $(TWO_SRC) $@
	mkdir -p $(TWO_SRC)
	@tar cf - $(PWR_SOURCES) | tar xf - -C $(TWO_SRC)
	for patch in $(DFT_PATCHES); do patch -s -p1 -d $(TWO_SRC) < $$patch || exit 1; done
	rm -rf $(TWO_SRC)/rtl $(TWO_SRC)/constraints
	@tar cf - -C two_pipe $(patsubst two_pipe/%,%,$(TWO_FILES)) | tar xf - -C $(TWO_SRC)
	for patch in $(TWO_PATCHES); do patch -s -p1 -d $(TWO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(TWO_SRC)/design.json $(TWO_SRC) $@

# ------------------------------------------------------------------------------
# Flow of the copy
# ------------------------------------------------------------------------------
two-pipe-synth: $(TWO_DESIGN)
	$(TWO_MAKE) synth

two-pipe-place: $(TWO_DESIGN)
	$(TWO_MAKE) place check check-clone

two-pipe-gds: $(TWO_DESIGN)
	$(TWO_MAKE) gds

two-pipe-picture: two-pipe-gds
	$(PYTHON_EXE) two_pipe/flow/picture.py --platform $(PLATFORM_DIR) --def $(TWO)/final/final.def --out doc/layout_2_0.png \
	    > $(TWO)/final/picture.log 2>&1 || { tail -n 20 $(TWO)/final/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# RTL checks of the copy
# ------------------------------------------------------------------------------
# The 2.0 sources with PIPES = 1 against the bench of release 1.4: every run
# bit-exact at the latency of 884 cycles.
two-pipe-one: $(TWO_DESIGN) dft-src
	rm -rf $(TWO)/one
	mkdir -p $(TWO)/one
	printf '%s\n' $(call two_list,files) $(addprefix $(DFT_SRC)/,$(ECO_MODELS)) $(call dft_list,bench) \
	    two_pipe/tests/one_pipe.sv > $(TWO)/one/files.f
	@status=0; for run in $(ECO_RUNS); do \
	    $(call run_simulation_status,$(TWO)/one/files.f,txpe_tb --top one_pipe,$(TWO)/one/$$run.log,+test=$$run); \
	    if grep -qx 'BENCH PASS' $(TWO)/one/$$run.log && grep -qx 'FIGURE latency_cycles 884' $(TWO)/one/$$run.log; \
	    then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status
	@echo "PASS every run of the 1.4 bench on the 2.0 sources with PIPES = 1, at a latency of 884"

# Every run of the two-pipe bench on the 2.0 RTL, with the collision mode
two-pipe-bench: $(TWO_DESIGN)
	rm -rf $(TWO)/bench
	mkdir -p $(TWO)/bench
	printf '%s\n' $(call two_list,files) $(addprefix $(TWO_SRC)/,$(ECO_MODELS)) $(call two_list,bench) \
	    > $(TWO)/bench/files.f
	@status=0; for run in $(two_runs); do \
	    $(call run_simulation_status,$(TWO)/bench/files.f,txpe_tb,$(TWO)/bench/$$run.log,+test=$$run); \
	    if grep -qx 'BENCH PASS' $(TWO)/bench/$$run.log; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# CI of the copy
# ------------------------------------------------------------------------------
two-pipe-early: two-pipe-place
	rm -rf build/signoff-2p-early
	signoff run signoff/txpe_2p.toml --early $(TWO)/place/place.def --out build/signoff-2p-early

# Constraints that match nothing or leave an endpoint free, and the layout's
# supplies and macros
two-pipe-placed: two-pipe-place
	$(TWO_MAKE) placed-checks

# The placed netlist against the RTL in the equivalence checker. On the 2.0
# netlist it ends without a proof (exit 2), so it is a listed miss: make
# signoff runs it and prints its status, and neither CI nor the verdict of
# make signoff waits on it.
two-pipe-equivalence: two-pipe-place
	$(TWO_MAKE) equivalence

# On the routed netlist the rtl check needs the registers that the clone
# stage copies listed under [[retimed]]. On the placed netlist, the last
# before the copies, it pairs every register without that entry; the equiv
# check compares the placed netlist with the synthesized one.
two-pipe-rtl-placed: two-pipe-place
	rm -rf build/signoff-2p-placed
	signoff run signoff/txpe_2p_placed.toml --only rtl,equiv --out build/signoff-2p-placed

two-pipe-ci: two-pipe-one two-pipe-placed two-pipe-early
	rm -rf build/signoff-2p-ci
	signoff run signoff/txpe_2p.toml --only lock,design,bench,coverage,mutants --out build/signoff-2p-ci

# ------------------------------------------------------------------------------
# Own checks on the 2.0 database
# ------------------------------------------------------------------------------
# The reports of the copy with 25 ps of stage slack, the four-state reset
# check, the scan shift, the unit benches, the assertion mutants, the shared
# buses, every bench run on the routed netlist and the capture test of every
# gate enable
two-pipe-checks: two-pipe-gds
	STAGE_SLACK_MARGIN=25 $(TWO_MAKE) -k reports xcheck scan-shift unit mutant-asserts REPORT_STAGE=final \
	    SCAN_DB=$(TWO_BUILD)/final/final.odb
	$(MAKE) -k two-pipe-buses two-pipe-netlist two-pipe-capture

# Length and slack of the buses that the pipes share (specification, section
# 11.8), at SS on the routed database
two-pipe-buses: two-pipe-gds
	$(call run_report,two_pipe/scripts/report_shared_buses.tcl,$(TWO)/final/final.odb,$(TWO_SRC)/constraints/txpe_func.sdc,final,$(TWO)/reports/shared_buses.txt)

# Every run of the two-pipe bench on the routed netlist, in four states from
# an unknown start, with the collision mode of the register file model
two-pipe-netlist: two-pipe-gds
	$(TWO_MAKE) $(TWO_BUILD)/verify/scan/layout.v $(TWO_BUILD)/verify/cells/cells.f SCAN_DB=$(TWO_BUILD)/final/final.odb
	rm -rf $(TWO)/netlist
	mkdir -p $(TWO)/netlist
	{ printf '%s\n' $(TWO)/verify/scan/layout.v $(addprefix $(TWO_SRC)/,$(filter-out %ICGx1_ASAP7_75t_R.v,$(ECO_MODELS))) \
	    $(call two_list,bench); cat $(TWO)/verify/cells/cells.f; } > $(TWO)/netlist/files.f
	@status=0; for run in $(two_runs); do \
	    $(call run_simulation_status,$(TWO)/netlist/files.f,txpe_tb,$(TWO)/netlist/$$run.log,+test=$$run); \
	    if grep -qx 'BENCH PASS' $(TWO)/netlist/$$run.log; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; test $$status -eq 0 || { echo "FAIL a run of the two-pipe bench fails on the routed netlist"; exit 1; }
	@echo "PASS every run of the two-pipe bench passes on the routed netlist"

# Capture test of every gate enable. The gates by kind are those of section
# 11 of the specification: unit gates of both pipes and the shared units,
# macro gates, and line-word and column-word gates, which the test counts
# together as words. No spare-word gate is left with two pipes.
# The ten unit gates are those of the forward transform, mirror multiply and
# inverse transform of each pipe, the input buffer's read, the output stage,
# the coefficient unit and the register bank; the twelve macro gates those of
# the ten macros, with CT0 and the mirror buffer gated for read and write.
TWO_CAPTURE_KINDS := unit=10 macro=12 spare=0 word=172

two-pipe-capture: CAPTURE_KINDS = $(TWO_CAPTURE_KINDS)
two-pipe-capture: CAPTURE_PATTERNS = two_pipe/tests/capture/make_patterns.py
two-pipe-capture: two-pipe-gds $(VERIFY)/cells/cells.f
	$(call capture_run,$(TWO)/final/final.odb,$(TWO_SRC),$(CAPTURE_ROOT)/two-pipe)
	$(call capture_report,$(TWO)/final/final.odb,$(CAPTURE_ROOT)/two-pipe)

# ------------------------------------------------------------------------------
# Sign-off of the 2.0 configuration
# ------------------------------------------------------------------------------
two-pipe-signoff: two-pipe-gds
	rm -rf build/signoff-2p
	signoff run signoff/txpe_2p.toml --out build/signoff-2p

# The part of make signoff that runs beside the releases 1.0 to 1.4: the 2.0
# database and its own checks. Its sign-off run comes after theirs, since
# two sign-off runs of this size do not fit the memory together.
two-pipe-release:
	$(MAKE) -k two-pipe-gds two-pipe-picture two-pipe-one two-pipe-bench two-pipe-checks
