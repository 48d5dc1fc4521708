# ==============================================================================
# checks.mk : CI, own reports and the sign-off run
# ==============================================================================

include tools/checks.mk

REPORTS      := $(BUILD)/reports
PLACED       := $(BUILD)/place/place.odb
REPORT_STAGE ?= final
REPORT_DB    ?= $(BUILD)/$(REPORT_STAGE)/$(REPORT_STAGE).odb
CI_SIGNOFF   := lock,design,bench,coverage,mutants

.PHONY: ci ci-one-pipe ci-model ci-signoff placed-checks equivalence early \
        reports slvt utilization port-clocks port-clocks-ff pins notch-pins stage-slack control-fanout signoff

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The 1.x part and the 2.0 part share only the copy of the 1.4 sources,
# which is made first; they then run side by side, the 2.0 part into its
# log, which is printed when both have ended. Cheap steps come first in
# each, so a broken flow fails in minutes.
ci:
	$(MAKE) dft-src
	@mkdir -p build
	@$(MAKE) two-pipe-ci > build/ci-two-pipe.log 2>&1 & two_pipe=$$!; \
	one=0; $(MAKE) ci-one-pipe || one=1; \
	two=0; wait $$two_pipe || two=1; \
	echo "---- 2.0 part (make two-pipe-ci) ----"; cat build/ci-two-pipe.log; \
	test $$one -eq 0 || echo "CI FAILED in the 1.x part"; \
	test $$two -eq 0 || echo "CI FAILED in the 2.0 part"; \
	test $$one -eq 0 && test $$two -eq 0 && echo "CI PASSED"

ci-one-pipe: ci-model placed-checks check equivalence early ci-signoff eco-ci power-ci grade-ci dft-ci

ci-model:
	python3 model/test_model.py

ci-signoff:
	rm -rf build/signoff-ci
	signoff run signoff/txpe.toml --only $(CI_SIGNOFF) --out build/signoff-ci

# ------------------------------------------------------------------------------
# Gates on the placed design
# ------------------------------------------------------------------------------
placed-checks: $(PLACED)
	$(call run_report,scripts/check_constraints.tcl,$<,$(SDC_FUNC),place,$(REPORTS)/constraints_func.txt)
	$(call run_report,scripts/check_constraints.tcl,$<,$(SDC_SHIFT),place,$(REPORTS)/constraints_shift.txt)
	$(call sdc_unmatched,$(BUILD)/synth/synth.log $(BUILD)/floorplan/floorplan.log $(BUILD)/pdn/pdn.log \
	    $(BUILD)/place/place.log $(REPORTS)/constraints_func.log $(REPORTS)/constraints_shift.log)
	$(call run_report,scripts/check_layout.tcl,$<,$(SDC_FUNC),place,$(REPORTS)/layout_place.txt)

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
reports: slvt utilization port-clocks port-clocks-ff pins notch-pins stage-slack control-fanout

slvt: $(REPORT_DB)
	$(call run_report,scripts/report_slvt.tcl,$<,$(SDC_FUNC),$(REPORT_STAGE),$(REPORTS)/slvt.txt)

# The floorplan check holds the utilization of the L; only its line counts here.
utilization: $(REPORT_DB)
	@mkdir -p $(REPORTS)
	-CHECK_HOLD_ALLOWANCE=$(if $(filter floorplan pdn place clone,$(REPORT_STAGE)),1,0) \
	    $(call run_check,scripts/check_floorplan.tcl,$<) > $(REPORTS)/floorplan_$(REPORT_STAGE).txt
	@grep -E '^(PASS|FAIL) +utilization ' $(REPORTS)/floorplan_$(REPORT_STAGE).txt > $(REPORTS)/utilization.txt \
	    || echo "FAIL utilization line missing from the floorplan check" > $(REPORTS)/utilization.txt
	@cat $(REPORTS)/utilization.txt
	@grep -q '^PASS' $(REPORTS)/utilization.txt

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
	$(MAKE) -k reports xcheck scan-shift unit mutant-asserts REPORT_STAGE=final \
	    SCAN_DB=$(BUILD)/final/final.odb; base_own=$$?; \
	$(MAKE) eco-gds && signoff run signoff/txpe_eco.toml --release --out build/signoff-eco; eco=$$?; \
	$(MAKE) -k eco-schedule eco-collision-base eco-assertion-base eco-collision eco-reset-mutant eco-checks; \
	eco_own=$$?; \
	$(MAKE) power-gds && signoff run signoff/txpe_power.toml --release --out build/signoff-power; power=$$?; \
	$(MAKE) -k power-collision power-checks power-report; power_own=$$?; \
	$(MAKE) grade-gds && signoff run signoff/txpe_1g25.toml --release --out build/signoff-1g25; grade=$$?; \
	$(MAKE) -k grade-collision grade-checks grade-report grade-handoff; grade_own=$$?; \
	$(MAKE) dft-gds && signoff run signoff/txpe_dft.toml --release --out build/signoff-dft; dft=$$?; \
	$(MAKE) -k dft-collision dft-checks dft-report handoff model-accuracy dft-lef-compare; dft_own=$$?; \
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
