# ---------------------------------------------------------------
# Makefile  Build of the ELA trace capture subsystem
# ---------------------------------------------------------------

SHELL := /bin/bash
LEVEL ?= ela_slice

# Build folders named apart from their level
# build/ela_top_eco1 holds the top after ECO 1, which keeps the top's design name, setup and
# constraints.
level_ela_top_eco1 = ela_top
level_of           = $(or $(level_$(1)),$(1))

include tools/tools.mk
include flow/stages.mk
include scripts/checks.mk scripts/scan.mk
include tools/xcheck.mk
include tools/equiv.mk
include ci.mk
include flow/handoff.mk
include eco/eco1.mk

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
# Both levels from the RTL to GDS and views, ECO 1 on the routed top, and the sign-off command
# on the slice, the top and the top after the ECO. The project's own scripts then run on the
# slice and on the ECO's top: measurements, their bad cases, the scan flush and the four-state
# reset run, and the hand-off folder with the ECO top's views and their checks. The frozen top
# passed the same scripts in release 1.1, and its own targets still run them.
# Every part runs, and make fails at the end if any part failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS  ?= $(THREADS)
SIGNOFF_FLAGS ?=
signoff_parts  = signoff-ela_slice signoff-ela_top signoff-ela_top_eco1 checks-eco1 checks-bad-eco1 \
                 scan-routed-eco1 scan-shift-bad-eco1 xcheck-routed-eco1 xcheck-bad-eco1 handoff-folder \
                 check-lef-eco1-bad check-abstract-bad-eco1 check-abstract-route-bad-eco1 check-budgets-bad-eco1 \
                 check-model-bad-eco1 check-model-arc-bad

.PHONY: signoff signoff-ela_slice signoff-ela_top signoff-ela_top_eco1 scan-routed xcheck-routed \
        checks-eco1 checks-bad-eco1 scan-routed-eco1 scan-shift-bad-eco1 xcheck-routed-eco1 xcheck-bad-eco1 \
        check-abstract-bad-eco1 check-abstract-route-bad-eco1 check-budgets-bad-eco1 check-model-bad-eco1

signoff:
	$(MAKE) route-all
	$(MAKE) eco1
	@failed=""; \
	for part in $(signoff_parts); do $(MAKE) $$part || failed="$$failed $$part"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part ran and passed"

signoff-ela_slice signoff-ela_top signoff-ela_top_eco1: signoff-%:
	$(PIN) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

scan-routed:
	$(MAKE) scan-shift LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) scan-shift LEVEL=ela_top DFT_STAGE=6_final

xcheck-routed:
	$(MAKE) xcheck LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) xcheck LEVEL=ela_top DFT_STAGE=6_final

# Scripts on the top after ECO 1
# The top's measurements read the ECO's DEF and the netlist and parasitics of its sign-off, and
# log to build/checks/ela_top_eco1. ECO1_NETLIST and ECO1_SPEF can name other files for a trial
# (build/ela_top_eco1/final.v). The scan runs take a netlist written from the ECO's DEF and its
# chain record, and the four-state run watches the STATUS register that the ECO adds. The
# slice's parts stay on build/ela_slice.
ECO1_SIGNOFF  = build/signoff/ela_top_eco1
ECO1_NETLIST ?= $(ECO1_SIGNOFF)/layout/final.v
ECO1_SPEF    ?= $(ECO1_SIGNOFF)/parasitics/CORNER.spef
eco1_checks   = DEF_ela_top=$(ECO1)/6_final.def CLOCK_DEF=$(ECO1)/6_final.def SPEF_ela_top=$(ECO1_SPEF) \
                NETLIST_ela_top=$(ECO1_NETLIST) CHECKS=build/checks/ela_top_eco1
eco1_dft      = LEVEL=ela_top DFT_NETLIST=build/dft/ela_top_eco1/6_final.v DFT_SLICE_NETLIST=build/dft/ela_slice/6_final.v \
                DFT_OUT=build/dft/ela_top_eco1 XCHECK_NETS=u_regs.triggered
eco1_top      = TOP_BUILD=ela_top_eco1 CHECKS=build/checks/ela_top_eco1

checks-eco1 checks-bad-eco1: %-eco1:
	$(MAKE) $* $(eco1_checks)

scan-routed-eco1:
	$(MAKE) scan-shift LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) scan-shift $(eco1_dft)

scan-shift-bad-eco1:
	$(MAKE) scan-shift-bad $(eco1_dft)

xcheck-routed-eco1:
	$(MAKE) xcheck LEVEL=ela_slice DFT_STAGE=6_final
	$(MAKE) xcheck $(eco1_dft)

# The four-state run must fail with the reset of the control output's flop cut, and with that
# of the ECO's STATUS register cut.
xcheck-bad-eco1:
	$(MAKE) xcheck-bad $(eco1_dft)
	$(MAKE) xcheck-bad $(filter-out DFT_OUT=%,$(eco1_dft)) DFT_OUT=build/dft/ela_top_eco1/triggered \
	    XCHECK_CUT=u_regs.triggered

check-abstract-bad-eco1 check-abstract-route-bad-eco1 check-budgets-bad-eco1 check-model-bad-eco1: %-eco1:
	$(MAKE) $* $(eco1_top)
