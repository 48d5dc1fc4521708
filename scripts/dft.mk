# ==============================================================================
# dft.mk : release 1.4, the test enable ECO on the 1.3 routed database
# ==============================================================================
# A copy of the project gets the patches of release 1.3, then those of dft/.
# The copy is synthesized for the equivalence checks alone; its database is
# the 1.3 final database with one pin moved and two nets routed again.

DFT           := build/txpe-dft
DFT_SRC       := $(DFT)/src
DFT_PATCHES    = $(GRD_PATCHES) $(sort $(wildcard dft/*.patch))
DFT_DESIGN    := $(DFT)/design.json
DFT_BUILD     := $(CURDIR)/$(DFT)
DFT_MAKE       = $(MAKE) --no-print-directory -C $(DFT_SRC) BUILD=$(DFT_BUILD) PIN_SOURCE_DEF=$(PWR_PINS)
# The copy's own stages up to routing never run: its route stage is the ECO.
DFT_LATE       = $(DFT_MAKE) -o $(DFT_BUILD)/route/route.odb
DFT_START     := $(GRD)/final/final.odb
DFT_SDC        = $(addprefix $(DFT_SRC)/constraints/,txpe_func.sdc txpe_shift.sdc txpe_capture.sdc)
DFT_SCENES    := FLOW_CORNERS="slow fast" SDC_SHIFT_FILE=constraints/txpe_shift.sdc \
                 SDC_CAPTURE_FILE=constraints/txpe_capture.sdc

# The release build hands off the 1.4 database, with the 1.4 constraints and
# the copy's flow, which writes the capture constraints too
HANDOFF_FROM ?= $(DFT_BUILD)/final
ifeq ($(HANDOFF_FROM),$(DFT_BUILD)/final)
HANDOFF             ?= $(DFT_BUILD)/handoff
HANDOFF_SDC         ?= $(DFT_BUILD)/src/constraints/txpe_func.sdc
HANDOFF_SDC_SHIFT   ?= $(DFT_BUILD)/src/constraints/txpe_shift.sdc
HANDOFF_SDC_CAPTURE ?= $(DFT_BUILD)/src/constraints/txpe_capture.sdc
HANDOFF_RESULTS     ?= $(CURDIR)/doc/results.rst
HANDOFF_ROOT        ?= $(DFT_BUILD)/src
endif

dft_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(DFT_DESIGN) $(1) 2>/dev/null)

.PHONY: dft dft-src dft-synth dft-eco dft-gds dft-collision dft-mutants dft-ci dft-checks \
        dft-netlist-diff dft-netlist-collision dft-paths dft-paths-ss dft-paths-ff dft-report dft-handoff \
        dft-lef-compare dft-signoff dft-placed dft-early

dft: dft-gds

# ------------------------------------------------------------------------------
# Patched copy of the project
# ------------------------------------------------------------------------------
dft-src: $(DFT_DESIGN)

$(DFT)/src.sha: FORCE
	$(call stamp,$@,$(DFT_PATCHES) $(PWR_SOURCES),$(DFT_PATCHES) $(PWR_SOURCES))

$(DFT_DESIGN): $(DFT)/src.sha
	rm -rf $(DFT_SRC) $@
	mkdir -p $(DFT_SRC)
	@tar cf - $(PWR_SOURCES) | tar xf - -C $(DFT_SRC)
	for patch in $(DFT_PATCHES); do patch -s -p1 -d $(DFT_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(DFT_SRC)/design.json $(DFT_SRC) $@

# Synthesis of the patched RTL, the reference of the equivalence check
dft-synth: $(DFT_DESIGN)
	$(DFT_MAKE) synth

# ------------------------------------------------------------------------------
# ECO stage on the 1.3 final database
# ------------------------------------------------------------------------------
# The stage runs in the copy, whose flow reads the capture constraints too.
dft-eco: $(DFT_DESIGN) grade-gds
	$(MAKE) --no-print-directory $(DFT)/route/route.odb

$(DFT)/route/inputs.sha: FORCE
	$(call stamp,$@,$(DFT_START) flow/metal_eco.tcl $(DFT_SRC)/flow/setup.tcl $(DFT_SRC)/flow/report.tcl $(DFT_SDC) \
	    $(TOOL_FILES),$(THREADS) $(DFT_SCENES))

$(DFT)/route/route.odb: $(DFT)/route/inputs.sha
	rm -f $@
	cd $(DFT_SRC) && $(DFT_SCENES) \
	    $(call run_layout,$(CURDIR)/flow/metal_eco.tcl,$(CURDIR)/$(DFT_START),$(DFT_BUILD)/route) \
	    || { grep -h 'ECO FAIL' $(DFT_BUILD)/route/metal_eco.log; tail -n 20 $(DFT_BUILD)/route/metal_eco.log; exit 1; }
	@cat $(DFT)/route/eco_pins.txt

# ------------------------------------------------------------------------------
# Fill check, extracted timing, reports and GDS, by the copy's final stage
# ------------------------------------------------------------------------------
# The database is filled already, so the fill step finds no gap and adds no
# cell; sign-off's frozen base layers confirm it.
dft-gds: dft-synth dft-eco
	$(DFT_LATE) gds

# ------------------------------------------------------------------------------
# RTL checks of the copy
# ------------------------------------------------------------------------------
# Every bench run of the 1.4 RTL at 800 ps, with the collision mode and every
# assertion
dft-collision: $(DFT_DESIGN)
	rm -rf $(DFT)/collision
	mkdir -p $(DFT)/collision
	printf '%s\n' $(call dft_list,files) $(addprefix $(DFT_SRC)/,$(ECO_MODELS)) $(call dft_list,bench) \
	    > $(DFT)/collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call grd_runs,$(DFT)/collision/files.f,$(DFT)/collision); } \
	  | column -t | tee $(DFT)/collision/summary.txt
	@test $$($(call pwr_failures,$(DFT)/collision/summary.txt)) -eq 0 || \
	    { echo "FAIL a run of the 1.4 RTL fails with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.4 RTL passes with the collision mode and its assertions"

# The assertions of the gates and of the lines against mutants of the copy
dft-mutants: $(DFT_DESIGN)
	$(DFT_MAKE) mutant-asserts

# ------------------------------------------------------------------------------
# The 1.4 constraints on the 1.3 placed database, which release 1.4 keeps
# ------------------------------------------------------------------------------
# The unmatched-constraint scan reads the 1.4 synthesis log with the logs of
# the three modes.
dft-placed: dft-synth grade-place
	$(DFT_MAKE) placed-checks PLACED=$(GRD_BUILD)/place/place.odb REPORTS=$(DFT_BUILD)/placed \
	    PLACED_SDCS="$(patsubst $(DFT_SRC)/%,%,$(DFT_SDC))" PLACED_LOGS=$(DFT_BUILD)/synth/synth.log

dft-early: dft-src grade-place
	rm -rf build/signoff-dft-early
	signoff run signoff/txpe_dft.toml --early $(GRD)/place/place.def --out build/signoff-dft-early

# ------------------------------------------------------------------------------
# CI of the copy
# ------------------------------------------------------------------------------
# The bench, coverage and mutant groups of sign-off and the assertion
# mutants run in make signoff alone: in func the 1.4 RTL runs as the 1.3 RTL
# does, whose groups CI runs, and the mutant builds take four minutes.
dft-ci: dft-collision
	rm -rf build/signoff-dft-ci
	signoff run signoff/txpe_dft.toml --only lock,design --out build/signoff-dft-ci

# ------------------------------------------------------------------------------
# Own checks on the 1.4 database
# ------------------------------------------------------------------------------
# The 1.3 checks with 25 ps of stage slack, the netlist difference, every
# bench run on the routed netlist, the path classes and the capture test
dft-checks: dft-gds
	STAGE_SLACK_MARGIN=25 $(DFT_LATE) -k reports xcheck scan-shift unit REPORT_STAGE=final \
	    SCAN_DB=$(DFT_BUILD)/final/final.odb
	$(MAKE) dft-netlist-diff dft-mutants dft-netlist-collision dft-paths dft-capture

# The routed netlists of 1.3 and 1.4 differ in the moved pin and nowhere
# else, so with test_mode at 0 both compute the same function for any value
# of scan_en.
dft-netlist-diff: dft-gds
	@mkdir -p $(DFT)/reports
	diff $(GRD)/final/final.v $(DFT)/final/final.v > $(DFT)/reports/netlist_diff.txt; test $$? -le 1
	@cat $(DFT)/reports/netlist_diff.txt
	@test $$(grep -c '^<' $(DFT)/reports/netlist_diff.txt) -eq 1 && test $$(grep -c '^>' $(DFT)/reports/netlist_diff.txt) -eq 1 || \
	    { echo "FAIL the 1.4 netlist does not differ from 1.3 in exactly one line"; exit 1; }
	@grep -q '^<  *\.[AB](test_mode),\?$$' $(DFT)/reports/netlist_diff.txt && \
	    ! grep -q '^>  *\.[AB](test_mode)' $(DFT)/reports/netlist_diff.txt || \
	    { echo "FAIL the changed line is not a pin moved off test_mode"; exit 1; }
	@echo "PASS the 1.4 netlist differs from 1.3 in one pin, moved off test_mode"

# Every bench run on the routed netlist of the 1.4 database, in four states
# from an unknown start, with the collision mode of the copy
dft-netlist-collision: dft-gds
	$(DFT_LATE) $(DFT_BUILD)/verify/scan/layout.v $(DFT_BUILD)/verify/cells/cells.f SCAN_DB=$(DFT_BUILD)/final/final.odb
	rm -rf $(DFT)/netlist-collision
	mkdir -p $(DFT)/netlist-collision
	{ printf '%s\n' $(DFT)/verify/scan/layout.v $(addprefix $(DFT_SRC)/,$(filter-out %ICGx1_ASAP7_75t_R.v,$(ECO_MODELS))) \
	    $(call dft_list,bench); cat $(DFT)/verify/cells/cells.f; } > $(DFT)/netlist-collision/files.f
	@{ echo "run exit fails assertions unknown_samples verdict"; \
	  $(call grd_runs,$(DFT)/netlist-collision/files.f,$(DFT)/netlist-collision); } \
	  | column -t | tee $(DFT)/netlist-collision/summary.txt
	@test $$($(call pwr_failures,$(DFT)/netlist-collision/summary.txt)) -eq 0 || \
	    { echo "FAIL a run of the 1.4 routed netlist fails with the collision mode"; exit 1; }
	@echo "PASS every run of the 1.4 routed netlist passes with the collision mode"

# Worst path of each class, setup at SS and hold at FF, one corner a session
dft-paths: dft-paths-ss dft-paths-ff

dft-paths-ss: dft-gds
	$(call run_report,scripts/report_path_classes.tcl,$(DFT)/final/final.odb,$(DFT_SRC)/constraints/txpe_func.sdc,final,$(DFT)/reports/path_classes.txt)

dft-paths-ff: export PATH_CHECK := hold
dft-paths-ff: export FLOW_CORNERS := fast
dft-paths-ff: dft-gds
	$(call run_report,scripts/report_path_classes.tcl,$(DFT)/final/final.odb,$(DFT_SRC)/constraints/txpe_func.sdc,final,$(DFT)/reports/path_classes_ff.txt)

# Workload power by class, unit, macro and gate, against release 1.3
dft-report:
	@mkdir -p $(DFT)/reports
	python3 scripts/power_breakdown.py --instances build/signoff-dft/power/instances.tsv \
	    --activity build/signoff-dft/activity/activity.tcl --netlist $(DFT)/final/final.v \
	    --limits signoff/txpe_1g25.limits.toml --base-instances build/signoff-1g25/power/instances.tsv \
	    --base-activity build/signoff-1g25/activity/activity.tcl > $(DFT)/reports/power.txt
	@cat $(DFT)/reports/power.txt

# ------------------------------------------------------------------------------
# Hand-off views of the 1.4 database
# ------------------------------------------------------------------------------
# make handoff writes them (see above), and the abstract must equal that of
# release 1.3.
dft-handoff: dft-gds handoff model-accuracy

dft-lef-compare:
	@test -s $(GRD)/handoff/$(TOP).lef && test -s $(DFT)/handoff/$(TOP).lef || \
	    { echo "FAIL the 1.3 or 1.4 abstract is missing"; exit 1; }
	diff $(GRD)/handoff/$(TOP).lef $(DFT)/handoff/$(TOP).lef
	@echo "PASS the 1.4 abstract equals that of release 1.3"

# ------------------------------------------------------------------------------
# Sign-off of the 1.4 configuration
# ------------------------------------------------------------------------------
dft-signoff: dft-gds
	rm -rf build/signoff-dft
	signoff run signoff/txpe_dft.toml --release --out build/signoff-dft
