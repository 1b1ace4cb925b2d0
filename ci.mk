# ---------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-equiv ci-route-gate

SIGNOFF_OUT = build/signoff
CI_MAKE     = $(MAKE)

ci: ci-function ci-flow ci-route-gate ci-early ci-floorplan ci-equiv
	@echo "ci: every check ran"

# Function: lock, design list, bench and mutants at both levels
ci-function:
	signoff run signoff/ela_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function_ela_slice
	signoff run signoff/ela_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_function_ela_top

# Flow at full size
# The slice runs to GDS and its views. The top goes as far as it can: its global route still
# overflows, an open item, so it is carried past the overflow there and stops before detailed
# routing. The overflow setting names the top alone, so the routed slice stays as it is.
ci-flow:
	$(CI_MAKE) gds LEVEL=ela_slice
	$(CI_MAKE) views
	$(CI_MAKE) place LEVEL=ela_top
	$(CI_MAKE) grt LEVEL=ela_top ALLOW_OVERFLOW_ela_top=1

# Router violations, antennas, wiring faults and slack of the routed slice against the open
# items, and the gate seen failing on a bad route
ci-route-gate: ci-flow
	python3 scripts/route_gate.py ela_slice build/ela_slice/logs signoff/pending
	@if python3 scripts/route_gate.py ela_slice tests/cases/route_gate tests/cases/route_gate/pending; then \
	    echo "route gate passed a bad route"; exit 1; \
	else \
	    echo "route gate caught the bad route"; \
	fi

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
