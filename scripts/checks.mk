# ---------------------------------------------------------------
# checks.mk  Measurement scripts against the project's targets
# ---------------------------------------------------------------

clock_runs       = check-clock-slow check-clock-fast
holdshare_runs   = check-holdshare-ela_slice check-holdshare-ela_top
utilization_runs = check-utilization-ela_slice check-utilization-ela_top
spare_runs       = check-spares-ela_slice check-spares-ela_top
flat_runs        = $(foreach mode,func shift,$(foreach corner,slow fast,check-flat-$(mode)-$(corner)))
link_runs        = check-link-reset-slow check-link-reset-fast

.PHONY: checks checks-bad check-clock check-holdshare check-utilization check-spares check-tm2 check-layers check-flat \
        check-link-reset $(clock_runs) $(holdshare_runs) $(utilization_runs) $(spare_runs) $(flat_runs) $(link_runs)

CHECKS     = build/checks
CHECK_RUN  = $(VIEW_RUN)
TIMING_RUN = $(PNR_RUN)

# Inputs
# Each level is measured on its latest layout and on the parasitics and netlist that sign-off
# writes, CORNER standing for the corner. Any of them can be given on the command line.
check_def     = $(firstword $(wildcard build/$(1)/6_final.def build/$(1)/final.def build/$(1)/5_route.def \
                    build/$(1)/4_cts.def build/$(1)/3_place.def) build/$(1)/3_place.def)
DEF_ela_slice       ?= $(call check_def,ela_slice)
DEF_ela_top         ?= $(call check_def,ela_top)
SPEF_ela_slice      ?= build/signoff/ela_slice/parasitics/CORNER.spef
SPEF_ela_top        ?= build/signoff/ela_top/parasitics/CORNER.spef
NETLIST_ela_slice   ?= build/signoff/ela_slice/layout/final.v
NETLIST_ela_top     ?= build/signoff/ela_top/layout/final.v
BEFORE_HOLD_ela_slice ?=
BEFORE_HOLD_ela_top   ?=
GUIDES_ela_top      ?=

# One run of a script: LEVEL, the script and the log name, then environment settings.
# The log keeps every line, and make fails with the script.
define check
	@mkdir -p $(CHECKS)
	@echo "== $(2) $(1) $(4)"
	@LEVEL=$(1) BUILD=build/$(1) $(4) $(if $(filter flat_timing,$(2)),$(TIMING_RUN),$(CHECK_RUN)) \
	    scripts/$(2).tcl > $(CHECKS)/$(3).log 2>&1; status=$$?; \
	    grep -E '^(FIGURE|NOTE|FAIL|PASS)' $(CHECKS)/$(3).log; \
	    grep -qE '^(PASS|FAIL) $(2)' $(CHECKS)/$(3).log || { tail -5 $(CHECKS)/$(3).log; echo "FAIL $(2) did not finish"; exit 1; }; \
	    exit $$status
endef

checks: check-clock check-holdshare check-utilization check-spares check-tm2 check-layers check-flat check-link-reset

# Clock at both corners
# One target a run, so that make -k reports every corner.
check-clock: $(clock_runs)
$(clock_runs): check-clock-%:
	$(call check,ela_top,clock_taps,clock_taps_$*,CORNER=$* DEF=$(DEF_ela_top) SPEF=$(SPEF_ela_top))
	$(call check,ela_top,clock_insertion_skew,clock_insertion_skew_$*,CORNER=$* DEF=$(DEF_ela_top) SPEF=$(SPEF_ela_top))

check-holdshare: $(holdshare_runs)
$(holdshare_runs): check-holdshare-%:
	$(call check,$*,hold_buffer_share,hold_share_$*,DEF=$(DEF_$*) BEFORE_DEF=$(BEFORE_HOLD_$*))

check-utilization: $(utilization_runs)
$(utilization_runs): check-utilization-%:
	$(call check,$*,utilization_channels,utilization_$*,DEF=$(DEF_$*))

# Spare cells: mix, ties and reach of every cluster on the routed level
check-spares: $(spare_runs)
$(spare_runs): check-spares-%:
	$(call check,$*,spare_cells,spare_cells_$*,DEF=$(DEF_$*) SPEF=$(SPEF_$*))

# Clear paths of the link resets: setup at the slow corner, hold at the fast one
check-link-reset: $(link_runs)
$(link_runs): check-link-reset-%:
	$(call check,ela_top,link_reset_timing,link_reset_timing_$*,CORNER=$* DEF=$(DEF_ela_top) SPEF=$(SPEF_ela_top))

check-tm2:
	$(call check,ela_top,tm2_spacing,tm2_spacing,DEF=$(DEF_ela_top))

check-layers:
	$(call check,ela_top,top_layers,top_layers,DEF=$(DEF_ela_top) GUIDES=$(GUIDES_ela_top))

# Flat timing
# Both levels' netlists, each slice instance with the slice's parasitics, in every mode and
# corner (check-flat-func-slow and so on).
flat_inputs = TOP_NETLIST=$(NETLIST_ela_top) SLICE_NETLIST=$(NETLIST_ela_slice) TOP_SPEF=$(SPEF_ela_top) SLICE_SPEF=$(SPEF_ela_slice)

check-flat: $(flat_runs)
$(flat_runs): check-flat-%:
	$(call check,ela_top,flat_timing,flat_timing_$*,MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) REPORT=$(CHECKS)/flat_timing_$*.rpt $(flat_inputs))

# Bad inputs
# Every script must fail on its case in tests/cases, for the fault that the case holds. The
# clock cases need a layout with a clock tree (CLOCK_DEF).
BAD       = $(CHECKS)/bad
CLOCK_DEF ?= $(firstword $(wildcard build/ela_top/4_cts.def) build/ela_top/4_cts.def)

define expect_fail
	@mkdir -p $(BAD)
	@if LEVEL=$(1) BUILD=build/$(1) $(4) $(if $(filter flat_timing,$(2)),$(TIMING_RUN),$(CHECK_RUN)) \
	        scripts/$(2).tcl > $(BAD)/$(2)_$(1).log 2>&1; then \
	    echo "FAIL $(2) passed its bad case"; exit 1; \
	fi
	@grep -q '^FAIL   .*$(3)' $(BAD)/$(2)_$(1).log || { tail -5 $(BAD)/$(2)_$(1).log; echo "FAIL $(2) missed: $(3)"; exit 1; }
	@echo "PASS $(2) caught: $(3)"
endef

define make_bad
	@mkdir -p $(BAD)
	LEVEL=$(1) BUILD=build/$(1) DEF=$(2) BAD_DEF=$(BAD)/$(3).def $(CHECK_RUN) tests/cases/$(3).tcl \
	    > $(BAD)/$(3).log 2>&1 || { tail -5 $(BAD)/$(3).log; exit 1; }
endef

checks-bad:
	$(call make_bad,ela_top,$(CLOCK_DEF),bad_clock_tap)
	$(call expect_fail,ela_top,clock_taps,tap arrivals spread,CORNER=slow DEF=$(BAD)/bad_clock_tap.def)
	$(call expect_fail,ela_top,clock_insertion_skew,skew,CORNER=slow DEF=$(BAD)/bad_clock_tap.def)
	$(call make_bad,ela_slice,$(DEF_ela_slice),bad_hold_cells)
	$(call expect_fail,ela_slice,hold_buffer_share,hold cells take,DEF=$(BAD)/bad_hold_cells.def)
	$(call make_bad,ela_slice,$(DEF_ela_slice),bad_spares)
	$(call expect_fail,ela_slice,spare_cells,out of reach,DEF=$(BAD)/bad_spares.def)
	$(call expect_fail,ela_slice,spare_cells,not on an ungated leaf of a served clock,DEF=$(BAD)/bad_spares.def)
	$(call expect_fail,ela_slice,spare_cells,1 of 2 sg13g2_nand2_1,DEF=$(BAD)/bad_spares.def)
	$(call expect_fail,ela_slice,spare_cells,/A not tied,DEF=$(BAD)/bad_spares.def)
	$(call make_bad,ela_top,$(DEF_ela_top),bad_no_cells)
	$(call expect_fail,ela_top,utilization_channels,plain channel,DEF=$(BAD)/bad_no_cells.def)
	$(call make_bad,ela_top,$(DEF_ela_top),bad_tm2_lines)
	$(call expect_fail,ela_top,tm2_spacing,um apart,DEF=$(BAD)/bad_tm2_lines.def)
	$(call expect_fail,ela_top,top_layers,on TopMetal1,DEF=$(DEF_ela_top) GUIDES=tests/cases/bad_top_layers.guide)
	$(call expect_fail,ela_top,link_reset_timing,u_regs.rdata,CORNER=slow MASKED=none DEF=$(DEF_ela_top) SPEF=$(SPEF_ela_top))
	$(call expect_fail,ela_top,flat_timing,setup,MODE=func CORNER=slow SDC=tests/cases/bad_flat_timing.sdc REPORT=$(BAD)/flat_timing.rpt $(flat_inputs))

# Reset crossings of the RTL
# Each reset asserted alone and followed edge by edge through every register's data cone in
# functional mode. The bad cases clear the FIFO pointers at once on the write side's own reset, as
# release 1.6 did, let the pointers step without the open gate, and assert each link reset at once
# on its own domain's reset.
RESET_CROSSINGS      = build/reset_crossings
reset_crossing_libs  = $(SLOW_LIB) $(IHP)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                       $(IHP)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
reset_crossing_run   = $(PIN) python3 scripts/reset_crossings.py --design $(1)/designs/ela_top.json --root $(1) \
                       $(foreach lib,$(reset_crossing_libs),--lib $(lib)) --work $(2)
reset_crossing_cases = reset_pointer_cleared_at_once reset_step_ungated reset_link_at_once

.PHONY: reset-crossings reset-crossings-bad $(reset_crossing_cases:%=reset-crossings-bad-%)

reset-crossings:
	@mkdir -p $(RESET_CROSSINGS)
	$(call reset_crossing_run,.,$(RESET_CROSSINGS)/rtl) | tee $(RESET_CROSSINGS)/rtl.rpt; exit $${PIPESTATUS[0]}

# Expected findings of each bad case
reset_crossing_expect_reset_pointer_cleared_at_once = "capture reset: storage u_debug_port.u_outbound.g_entry" \
	"debug reset: storage u_debug_port.u_inbound.g_entry"
reset_crossing_expect_reset_step_ungated            = \
	"capture reset: pointer u_debug_port.u_outbound.write_gray (not cleared by it) steps on" \
	"debug reset: pointer u_debug_port.u_inbound.write_gray (not cleared by it) steps on"
reset_crossing_expect_reset_link_at_once            = "capture reset: pointer u_debug_port.u_outbound.write_gray" \
	"capture reset: storage u_debug_port.u_outbound.g_entry" "debug reset: pointer u_debug_port.u_inbound.write_gray" \
	"debug reset: storage u_debug_port.u_inbound.g_entry"

reset-crossings-bad: $(reset_crossing_cases:%=reset-crossings-bad-%)
	@echo "reset-crossing check caught every bad case"

# Each case patches a copy of the RTL, must fail, and must name its expected findings.
$(reset_crossing_cases:%=reset-crossings-bad-%): reset-crossings-bad-%:
	@rm -rf $(RESET_CROSSINGS)/$*
	@mkdir -p $(RESET_CROSSINGS)/$*
	@cp -r rtl designs $(RESET_CROSSINGS)/$*/
	@patch -d $(RESET_CROSSINGS)/$* -p1 --no-backup-if-mismatch --quiet < tests/cases/$*.patch
	@if $(call reset_crossing_run,$(RESET_CROSSINGS)/$*,$(RESET_CROSSINGS)/$*/work) > $(RESET_CROSSINGS)/$*.rpt; then \
	    echo "reset-crossing check passed its bad case $*"; exit 1; \
	fi
	@for line in $(reset_crossing_expect_$*); do \
	    grep -q "^FAIL  $$line" $(RESET_CROSSINGS)/$*.rpt || { echo "reset-crossing check missed in $*: $$line"; exit 1; }; \
	done
	@tail -n 1 $(RESET_CROSSINGS)/$*.rpt
