# ---------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-equiv

SIGNOFF_OUT = build/signoff

# The top is placed against the slice's views from placement, so that CI does not wait for
# the slice's detailed route.
CI_MAKE = $(MAKE) VIEWS_FROM=3_place

ci: ci-function ci-flow ci-early ci-floorplan ci-equiv
	@echo "ci: every check ran"

# Function: lock, design list, bench and mutants at both levels
ci-function:
	signoff run signoff/ela_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function_ela_slice
	signoff run signoff/ela_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function_ela_top

# Flow at full size
ci-flow:
	$(CI_MAKE) place LEVEL=ela_slice
	$(CI_MAKE) abstract
	$(CI_MAKE) place LEVEL=ela_top

# Constraints and taps on the placed databases
ci-early: ci-flow
	$(CI_MAKE) early LEVEL=ela_slice
	$(CI_MAKE) early LEVEL=ela_top

# Floorplan and scan targets, and the check seen failing on a bad floorplan
ci-floorplan: ci-flow
	$(CI_MAKE) floorplan-check LEVEL=ela_slice
	$(CI_MAKE) floorplan-check LEVEL=ela_top
	$(CI_MAKE) floorplan-check-bad

# The last netlist of the flow proved equal to the RTL, and the proof seen failing on a changed gate
ci-equiv: ci-flow
	$(CI_MAKE) equiv LEVEL=ela_slice
	$(CI_MAKE) equiv LEVEL=ela_top
	$(CI_MAKE) equiv-bad
