# ---------------------------------------------------------------
# Makefile  Build of the ELA trace capture subsystem
# ---------------------------------------------------------------

SHELL := /bin/bash
LEVEL ?= ela_slice

include tools/tools.mk
include flow/stages.mk

.PHONY: synth floorplan place abstract early floorplan-check floorplan-check-bad picture clean-level

synth:           build/$(LEVEL)/synth.v
floorplan:       build/$(LEVEL)/2_floorplan.odb
place:           build/$(LEVEL)/3_place.odb
abstract:        build/ela_slice/views/ela_slice.lef

early: build/$(LEVEL)/3_place.def
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<

floorplan-check: build/$(LEVEL)/3_place.def
	$(VIEW_RUN) scripts/check_floorplan.tcl $(LEVEL) $< 2>&1 | tee build/$(LEVEL)/logs/floorplan_check.log; \
	    exit $${PIPESTATUS[0]}

floorplan-check-bad: build/ela_slice/3_place.def
	@mkdir -p build/ela_slice/bad
	$(VIEW_RUN) tests/cases/slice_bad_floorplan.tcl build/ela_slice/3_place.def build/ela_slice/bad/3_place.def
	@if $(VIEW_RUN) scripts/check_floorplan.tcl ela_slice build/ela_slice/bad/3_place.def \
	        > build/ela_slice/bad/floorplan_check.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	    grep FAIL build/ela_slice/bad/floorplan_check.log; echo "floorplan check caught the bad floorplan"; \
	fi

picture: runs/$(LEVEL)_place.png

clean-level:
	rm -rf build/$(LEVEL)
