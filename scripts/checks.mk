# ==============================================================================
# checks.mk : CI, own reports and the sign-off run
# ==============================================================================

include tools/checks.mk

REPORTS      := $(BUILD)/reports
PLACED       := $(BUILD)/place/place.odb
REPORT_STAGE ?= final
REPORT_DB    ?= $(BUILD)/$(REPORT_STAGE)/$(REPORT_STAGE).odb
CI_SIGNOFF   := lock,design,bench,coverage,mutants

.PHONY: ci ci-one-pipe ci-layouts ci-model ci-signoff placed-checks check-clone equivalence early \
        reports slvt floorplan-targets port-clocks port-clocks-ff pins notch-pins stage-slack control-fanout signoff

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# Three parts run side by side: the 1.x RTL and 1.0 placement checks, the
# gates on the placed databases of releases 1.2 to 1.4, and the 2.0 part. The
# source copies and the 1.0 placement, which more than one part reads, are
# made first. The logs of the second and third parts are printed when all
# have ended. Cheap steps come first in each, so a broken flow fails in
# minutes.
ci:
	$(MAKE) eco-src power-src grade-src dft-src $(PLACED)
	@mkdir -p build
	@$(MAKE) two-pipe-ci > build/ci-two-pipe.log 2>&1 & two_pipe=$$!; \
	$(MAKE) ci-layouts > build/ci-layouts.log 2>&1 & layouts=$$!; \
	one=0; $(MAKE) ci-one-pipe || one=1; \
	gates=0; wait $$layouts || gates=1; \
	two=0; wait $$two_pipe || two=1; \
	echo "---- placed gates of 1.2 to 1.4 (make ci-layouts) ----"; cat build/ci-layouts.log; \
	echo "---- 2.0 part (make two-pipe-ci) ----"; cat build/ci-two-pipe.log; \
	test $$one -eq 0 || echo "CI FAILED in the 1.x part"; \
	test $$gates -eq 0 || echo "CI FAILED in the placed gates of 1.2 to 1.4"; \
	test $$two -eq 0 || echo "CI FAILED in the 2.0 part"; \
	test $$one -eq 0 && test $$gates -eq 0 && test $$two -eq 0 && echo "CI PASSED"

ci-one-pipe: ci-model placed-checks check equivalence early ci-signoff eco-ci power-ci grade-ci dft-ci

# The delivered layout is that of release 1.3, which release 1.4 keeps, so its
# placed database meets the floorplan and scan targets, the constraint gates
# with the 1.3 and 1.4 constraints and the early sign-off; the gates must fail
# on its bad copies. Release 1.2 and the 1.0 register copies get the same.
ci-layouts: grade-check grade-placed grade-faults grade-early dft-placed dft-early \
            check-clone power-check power-placed power-early

ci-model:
	python3 model/test_model.py

ci-signoff:
	rm -rf build/signoff-ci
	signoff run signoff/txpe.toml --only $(CI_SIGNOFF) --out build/signoff-ci

# ------------------------------------------------------------------------------
# Gates on the placed design
# ------------------------------------------------------------------------------
# A release that keeps another's layout gives its own constraints and logs.
PLACED_SDCS ?= $(SDC_FUNC) $(SDC_SHIFT)
PLACED_LOGS ?= $(BUILD)/synth/synth.log $(BUILD)/floorplan/floorplan.log $(BUILD)/pdn/pdn.log $(BUILD)/place/place.log
placed_mode  = $(lastword $(subst _, ,$(basename $(notdir $(1)))))

define newline


endef

placed-checks: $(PLACED)
	$(foreach sdc,$(PLACED_SDCS),$(call run_report,scripts/check_constraints.tcl,$<,$(sdc),place,$(REPORTS)/constraints_$(call placed_mode,$(sdc)).txt)$(newline))
	$(call sdc_unmatched,$(PLACED_LOGS) $(foreach sdc,$(PLACED_SDCS),$(REPORTS)/constraints_$(call placed_mode,$(sdc)).log))
	$(call run_report,scripts/check_layout.tcl,$<,$(SDC_FUNC),place,$(REPORTS)/layout_place.txt)

# The floorplan and scan targets once more after the register copies, which
# the layout splices into the chains
check-clone: $(BUILD)/clone/clone.odb
	@mkdir -p $(BUILD)/check
	$(call run_check,scripts/check_floorplan.tcl,$<) | tee $(BUILD)/check/floorplan_clone.txt

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
equivalence: $(PLACED)
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(call run_report,scripts/equivalence_netlist.tcl,$<,$(SDC_FUNC),place,$(BUILD)/equivalence/netlist.txt)
	$(call run_equivalence,$(BUILD)/equivalence)

# ------------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ------------------------------------------------------------------------------
early: $(PLACED)
	rm -rf build/signoff-early
	signoff run signoff/txpe.toml --early $(BUILD)/place/place.def --out build/signoff-early

# ------------------------------------------------------------------------------
# Own reports, on the routed database unless REPORT_STAGE names another
# ------------------------------------------------------------------------------
reports: slvt floorplan-targets port-clocks port-clocks-ff pins notch-pins stage-slack control-fanout

slvt: $(REPORT_DB)
	$(call run_report,scripts/report_slvt.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/slvt.txt)

# The whole floorplan and scan check on the stage's database. Before hold
# repair it allows for the macro inputs' hold buffers in the utilization.
floorplan-targets: $(REPORT_DB)
	@mkdir -p $(REPORTS)
	CHECK_HOLD_ALLOWANCE=$(if $(filter floorplan pdn place clone,$(REPORT_STAGE)),1,0) \
	    $(call run_check,scripts/check_floorplan.tcl,$<) | tee $(REPORTS)/floorplan_$(REPORT_STAGE).txt

# Insertion delay and skew at SS and at FF, one corner a session
port-clocks: $(REPORT_DB)
	$(call run_report,scripts/report_port_clocks.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/port_clocks.txt)

port-clocks-ff: export FLOW_CORNERS := fast
port-clocks-ff: $(REPORT_DB)
	$(call run_report,scripts/report_port_clocks.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/port_clocks_ff.txt)

# The router's own markers at the smp_* pins, against the reserved notch obstruction
notch-pins: $(BUILD)/route/route.odb
	$(call run_report,scripts/report_notch_pins.tcl,$<,$(SDC_FUNC),route,$(REPORTS)/notch_pins.txt)

pins: $(REPORT_DB)
	$(call run_report,scripts/report_pins.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/pins.txt)

stage-slack: $(REPORT_DB)
	$(call run_report,scripts/report_stage_slack.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/stage_slack.txt)

control-fanout: $(REPORT_DB)
	$(call run_report,scripts/report_control_fanout.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/control_fanout.txt)

# ------------------------------------------------------------------------------
# Sign-off: the 1.0 base, the 1.1 ECO, the 1.2 re-implementation, the 1.3
# speed grade, the 1.4 test enable ECO and the 2.0 two-pipe derivative, each
# to GDS, its whole run and its own checks
# ------------------------------------------------------------------------------
# Every part runs before the verdict, so one report lists every miss. The
# hand-off views are those of the 1.4 database, whose abstract is compared
# with that of 1.3. The 2.0 database and its own checks run beside the
# releases; the copies' sources are made first, so that the two sides never
# make them at once.
signoff:
	rm -rf build/signoff build/signoff-eco build/signoff-power build/signoff-1g25 build/signoff-dft build/signoff-2p
	$(MAKE) dft-src two-pipe-src $(VERIFY)/cells/cells.f
	{ $(MAKE) two-pipe-release; echo $$? > build/two-pipe-release.status; } > build/two-pipe-release.log 2>&1 & \
	$(MAKE) gds && signoff run signoff/txpe.toml --release --out build/signoff; base=$$?; \
	$(MAKE) -k reports xcheck scan-shift unit mutant-asserts check check-clone placed-checks early REPORT_STAGE=final \
	    SCAN_DB=$(BUILD)/final/final.odb; base_own=$$?; \
	$(MAKE) eco-gds && signoff run signoff/txpe_eco.toml --release --out build/signoff-eco; eco=$$?; \
	$(MAKE) -k eco-schedule eco-collision-base eco-assertion-base eco-collision eco-reset-mutant eco-checks; \
	eco_own=$$?; \
	$(MAKE) power-gds && signoff run signoff/txpe_power.toml --release --out build/signoff-power; power=$$?; \
	$(MAKE) -k power-collision power-checks power-report power-check power-placed power-early; power_own=$$?; \
	$(MAKE) grade-gds && signoff run signoff/txpe_1g25.toml --release --out build/signoff-1g25; grade=$$?; \
	$(MAKE) -k grade-collision grade-checks grade-report grade-handoff grade-check grade-placed grade-faults \
	    grade-early; grade_own=$$?; \
	$(MAKE) dft-gds && signoff run signoff/txpe_dft.toml --release --out build/signoff-dft; dft=$$?; \
	$(MAKE) -k dft-collision dft-checks dft-report handoff model-accuracy dft-lef-compare dft-placed dft-early; \
	    dft_own=$$?; \
	wait; two_own=$$(cat build/two-pipe-release.status 2>/dev/null || echo 1); \
	grep -E '^(PASS|FAIL)' build/two-pipe-release.log; \
	$(MAKE) two-pipe-gds && signoff run signoff/txpe_2p.toml --out build/signoff-2p; two=$$?; \
	$(MAKE) two-pipe-equivalence; two_equivalence=$$?; \
	$(MAKE) two-pipe-rtl-placed; two_placed=$$?; \
	echo "verdicts: 1.0 sign-off $$base, 1.0 own checks $$base_own, 1.1 sign-off $$eco, 1.1 own checks $$eco_own," \
	    "1.2 sign-off $$power, 1.2 own checks $$power_own, 1.3 sign-off $$grade, 1.3 own checks $$grade_own," \
	    "1.4 sign-off $$dft, 1.4 own checks $$dft_own, 2.0 sign-off $$two, 2.0 own checks $$two_own," \
	    "2.0 rtl and equiv before the register copies $$two_placed," \
	    "2.0 equivalence $$two_equivalence (a listed miss, not in the verdict)"; \
	test $$base -eq 0 && test $$base_own -eq 0 && test $$eco -eq 0 && test $$eco_own -eq 0 && \
	    test $$power -eq 0 && test $$power_own -eq 0 && test $$grade -eq 0 && test $$grade_own -eq 0 && \
	    test $$dft -eq 0 && test $$dft_own -eq 0 && test $$two -eq 0 && test $$two_own -eq 0 && \
	    test $$two_placed -eq 0

# Releases 1.3, 1.2, 1.1 and 1.4. The 1.4 file sets the hand-off source,
# which needs the variables of the others.
include scripts/grade.mk
include scripts/power.mk
include scripts/eco.mk
include scripts/dft.mk
include scripts/capture.mk
-include scripts/two_pipe.mk
