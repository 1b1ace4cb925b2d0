# ---------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------

.PHONY: ci ci-function ci-flow ci-early ci-floorplan

SIGNOFF_OUT = build/signoff

ci: ci-function ci-flow ci-early ci-floorplan
	@echo "ci: every check ran"

# Function: lock, design list, bench and mutants at both levels
ci-function:
	signoff run signoff/ela_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function_ela_slice
	signoff run signoff/ela_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function_ela_top

# Flow at full size
ci-flow:
	$(MAKE) place LEVEL=ela_slice
	$(MAKE) abstract
	$(MAKE) place LEVEL=ela_top

# Constraints and taps on the placed databases
ci-early: ci-flow
	$(MAKE) early LEVEL=ela_slice
	$(MAKE) early LEVEL=ela_top

# Floorplan and scan targets, and the check seen failing on a bad floorplan
ci-floorplan: ci-flow
	$(MAKE) floorplan-check LEVEL=ela_slice
	$(MAKE) floorplan-check LEVEL=ela_top
	$(MAKE) floorplan-check-bad
