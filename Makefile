# ---------------------------------------------------------------
# Makefile  Build of the ELA trace capture subsystem
# ---------------------------------------------------------------

SHELL := /bin/bash
LEVEL ?= ela_slice

# Level of a build folder, where a folder is named apart from its level
level_of = $(or $(level_$(1)),$(1))

include tools/tools.mk
include flow/stages.mk
include scripts/checks.mk scripts/scan.mk scripts/grade.mk
include tools/xcheck.mk
include tools/equiv.mk
include tools/margin.mk
include ci.mk
include flow/handoff.mk
include eco/spare_trials.mk

.PHONY: synth floorplan place cts grt route eco final gds abstract views route-all early floorplan-check floorplan-check-bad picture clean-level

synth:           build/$(LEVEL)/synth.v
floorplan:       build/$(LEVEL)/2_floorplan.odb
place:           build/$(LEVEL)/3_place.odb
cts:             build/$(LEVEL)/4_cts.odb
grt:             build/$(LEVEL)/5_grt.odb
route:           build/$(LEVEL)/5_route.odb
eco:             build/$(LEVEL)/5_eco.odb
final:           build/$(LEVEL)/6_final.odb
gds:             build/$(LEVEL)/final.gds
abstract views:  build/ela_slice/views/ela_slice.lef

early: build/$(LEVEL)/3_place.def
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<

floorplan-check: build/$(LEVEL)/3_place.def
	LEVEL=$(LEVEL) BUILD=build/$(LEVEL) DEF=$< $(VIEW_RUN) scripts/check_floorplan.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|floorplan check|\[ERROR|Error)' | tee build/$(LEVEL)/logs/floorplan_check.log; \
	    exit $${PIPESTATUS[0]}

# The check must fail on a slice with a turned macro, a probe pin on the wrong edge and a
# grid strap in the corridor.
floorplan-check-bad: build/ela_slice/3_place.def
	@mkdir -p build/ela_slice/bad
	LEVEL=ela_slice BUILD=build/ela_slice DEF=build/ela_slice/3_place.def BAD_DEF=build/ela_slice/bad/3_place.def \
	    $(VIEW_RUN) tests/cases/slice_bad_floorplan.tcl > build/ela_slice/bad/make_bad.log 2>&1
	@if LEVEL=ela_slice BUILD=build/ela_slice DEF=build/ela_slice/bad/3_place.def \
	        $(VIEW_RUN) scripts/check_floorplan.tcl > build/ela_slice/bad/floorplan_check.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep -E '^FAIL' build/ela_slice/bad/floorplan_check.log
	@for item in "macro orientation" "pins probes" "corridor"; do \
	    grep -q "^FAIL  $$item" build/ela_slice/bad/floorplan_check.log \
	        || { echo "floorplan check missed: $$item"; exit 1; }; \
	done
	@echo "floorplan check caught the bad floorplan"

picture: runs/$(LEVEL)_place.png runs/$(LEVEL)_final.png

# The pictures' shared drawing code, which the stage rules do not name
$(foreach level,ela_slice ela_top,runs/$(level)_place.png runs/$(level)_final.png): flow/layout_drawing.py

# Both levels from RTL to GDS: the slice with its views, then the top on them
route-all:
	$(MAKE) LEVEL=ela_slice gds views
	$(MAKE) LEVEL=ela_top gds

clean-level:
	rm -rf build/$(LEVEL)

# Sign-off
# Both levels from the RTL to GDS and views, the sign-off command on each level, then the
# project's own scripts: the reset crossings of the RTL, and on the routed layouts the
# measurements, their bad cases, the scan flush and the four-state reset run, the bench at the
# 125 MHz grade and the slice's ring node bench on the RTL and the routed netlists, the hand-off
# folder with the top's views and their checks, and the slice's global-route margin.
# Every part runs, and make fails at the end if any part failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=
signoff_parts  = signoff-ela_slice signoff-ela_top reset-crossings reset-crossings-bad checks checks-bad scan-routed scan-routed-bad xcheck-routed \
                 xcheck-routed-bad handoff-folder check-lef-bad check-abstract-bad check-abstract-route-bad \
                 check-budgets-bad check-model-bad check-model-arc-bad bench-8ns bench-8ns-bad bench-ring bench-ring-bad \
                 grt-margin

.PHONY: signoff signoff-ela_slice signoff-ela_top scan-routed scan-routed-bad xcheck-routed xcheck-routed-bad

signoff:
	$(MAKE) route-all
	@failed=""; \
	for part in $(signoff_parts); do $(MAKE) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part ran and passed"

signoff-ela_slice signoff-ela_top: signoff-%:
	$(PIN) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

scan-routed:
	$(MAKE) scan-shift LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) scan-shift LEVEL=ela_top DFT_STAGE=6_final

xcheck-routed:
	$(MAKE) xcheck LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) xcheck LEVEL=ela_top DFT_STAGE=6_final

# The scan flush must fail with one link of a chain cut, and the four-state run with a control
# flop's reset cut and, at the slice, with an SRAM control gate blind to reset.
scan-routed-bad:
	$(MAKE) scan-shift-bad LEVEL=ela_top DFT_STAGE=6_final

xcheck-routed-bad:
	$(MAKE) xcheck-bad LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) xcheck-bad LEVEL=ela_top DFT_STAGE=6_final
