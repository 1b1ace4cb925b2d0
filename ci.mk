# ---------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------

.PHONY: ci ci-function ci-flow ci-early ci-floorplan ci-equiv ci-route-gate ci-resets

SIGNOFF_OUT = build/signoff

# CI runs alone on the build machine and takes the thread count of the committed runs, since
# the router's result depends on it.
CI_MAKE     = $(MAKE) THREADS=8 CPUS=0-7

ci: ci-resets ci-flow ci-function ci-route-gate ci-early ci-floorplan ci-equiv
	@echo "ci: every check ran"

# Function: lock, design list, bench, mutants and coverage at both levels, and the slice's ring
# node bench on its RTL and routed netlist, seen failing on a bad ring node
# The top simulates each slice as the slice's routed netlist, so the flow runs first.
ci-function: ci-flow
	signoff run signoff/ela_slice.toml -j 8 --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function_ela_slice
	signoff run signoff/ela_top.toml -j 8 --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function_ela_top
	$(CI_MAKE) bench-ring
	$(CI_MAKE) bench-ring-bad

# Reset crossings of the RTL, and the check seen failing on both bad cases
ci-resets:
	$(CI_MAKE) reset-crossings
	$(CI_MAKE) reset-crossings-bad

# Flow at full size
# Both levels run through detailed routing, the ECO stage and GDS, the slice with its views first.
ci-flow:
	$(CI_MAKE) gds LEVEL=ela_slice
	$(CI_MAKE) views
	$(CI_MAKE) gds LEVEL=ela_top

# Router violations, antennas, wiring faults and slack of both routed levels against the open
# items, and the gate seen failing on a bad route
ci-route-gate: ci-flow
	python3 scripts/route_gate.py ela_slice build/ela_slice/logs signoff/pending
	python3 scripts/route_gate.py ela_top build/ela_top/logs signoff/pending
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
