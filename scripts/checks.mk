# ==============================================================================
# checks.mk : CI, own reports and the sign-off run
# ==============================================================================

include tools/checks.mk

REPORTS      := $(BUILD)/reports
PLACED       := $(BUILD)/place/place.odb
CI_SIGNOFF   := lock,design,bench,coverage,mutants

.PHONY: ci ci-model ci-signoff placed-checks equivalence early

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# Cheap steps come first, so a broken flow fails in minutes.
ci: ci-model placed-checks check equivalence early ci-signoff
	@echo "CI PASSED"

ci-model:
	python3 model/test_model.py

# A pending row turns a failed check into SIGNOFF OPEN with exit 0, so the
# verdict comes from report.json, where every check that ran must pass.
ci-signoff:
	rm -rf build/signoff-ci
	-signoff run signoff/txpe.toml --only $(CI_SIGNOFF) --out build/signoff-ci
	python3 scripts/signoff_verdict.py build/signoff-ci/report.json --checks $(CI_SIGNOFF) --verdicts PARTIAL,OPEN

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
	-signoff run signoff/txpe.toml --early $(BUILD)/place/place.def --out build/signoff-early
	python3 scripts/signoff_verdict.py build/signoff-early/report.json --verdicts PARTIAL
