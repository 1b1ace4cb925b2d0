# ---------------------------------------------------------------
# handoff.mk  Top views, their checks and the hand-off folder
# ---------------------------------------------------------------

.PHONY: handoff handoff-folder top-views chip-sdc check-abstract check-abstract-bad check-model check-model-bad \
        check-budgets check-budgets-bad

TOP_VIEWS   = build/ela_top/views
MODEL_CHECK = build/ela_top/model_check
HANDOFF     = build/handoff
corners     = slow typ fast

# Routed inputs
# The layout's products are hashed into the digests below and are never prerequisites. Named
# as prerequisites, they would send make through every stage digest, which holds the thread
# count, and rebuild the layout.
top_routed   = build/ela_top/6_final.odb build/ela_top/final.spef build/ela_top/final_slow.spef build/ela_top/final_fast.spef
flat_routed  = build/ela_top/final.v build/ela_slice/final.v build/ela_slice/final_slow.spef build/ela_slice/final_fast.spef
handoff_routed = $(foreach level,ela_slice ela_top,build/$(level)/final.gds build/$(level)/final.v \
                     build/$(level)/final.spef build/$(level)/final_slow.spef build/$(level)/final_fast.spef) $(slice_views)

# Digest of routed files and sources
# As refresh_digest, with the routed files given apart. A missing file fails the digest.
define refresh_routed_digest
	@mkdir -p $(@D)
	@sha256sum $(1) $(filter-out FORCE,$^) > $@.new || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Views of the top
# Each corner's timing view is written in a session of its own, as the slice's are.
top-views: $(TOP_VIEWS)/ela_top.lef build/ela_top/sdc.done

build/ela_top/views.digest: FORCE flow/top_views.tcl flow/common.tcl flow/ela_top/setup.tcl $(LAYOUT_HOOKS) \
        constraints/ela_top_func.sdc constraints/ela_top_ports.sdc
	$(call refresh_routed_digest,$(top_routed) $(slice_views))

$(TOP_VIEWS)/ela_top.lef: build/ela_top/views.digest
	@mkdir -p $(@D) build/ela_top/logs
	for corner in $(corners); do \
	    LEVEL=ela_top BUILD=build/ela_top CORNER=$$corner \
	        $(PNR_RUN) -log build/ela_top/logs/9_views_$$corner.log flow/top_views.tcl > /dev/null 2>&1 \
	        || { tail -20 build/ela_top/logs/9_views_$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/ela_top_slow.lib $(TOP_VIEWS)/ela_top_typ.lib $(TOP_VIEWS)/ela_top_fast.lib: $(TOP_VIEWS)/ela_top.lef ;

# Constraints for the chip, by level, mode and corner
# Each port delay is written as a number from the clock edge at the port. The stamp holds the
# files' hashes, so that a later digest sees their content.
modes     = func shift
routed    = build/$(1)/6_final.odb build/$(1)/final.spef build/$(1)/final_slow.spef build/$(1)/final_fast.spef
chip_sdcs = $(foreach mode,$(modes),$(foreach corner,$(corners),build/$(1)/views/$(1)_$(mode)_$(corner).sdc))

build/%/sdc.digest: FORCE flow/chip_sdc.tcl flow/common.tcl flow/%/setup.tcl $(LAYOUT_HOOKS) \
        constraints/%_func.sdc constraints/%_shift.sdc constraints/%_ports.sdc
	$(call refresh_routed_digest,$(call routed,$*) $(views_$*))

build/%/sdc.done: build/%/sdc.digest
	@mkdir -p build/$*/views build/$*/logs
	for mode in $(modes); do for corner in $(corners); do \
	    LEVEL=$* BUILD=build/$* MODE=$$mode CORNER=$$corner \
	        $(PNR_RUN) -log build/$*/logs/chip_sdc_$${mode}_$$corner.log flow/chip_sdc.tcl > /dev/null 2>&1 \
	        || { tail -20 build/$*/logs/chip_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	sha256sum $(call chip_sdcs,$*) > $@

chip-sdc: build/ela_slice/sdc.done build/ela_top/sdc.done

# Port slacks
# One run of scripts/port_slacks.tcl: level, view, constraints, model and report, with the
# shell's corner. A level is timed flat on its own netlist and parasitics, the top with every
# slice instance on the slice's.
slack_inputs_ela_slice = NETLIST=build/ela_slice/final.v SPEF=build/ela_slice/final_CORNER.spef
slack_inputs_ela_top   = NETLIST=build/ela_top/final.v SPEF=build/ela_top/final_CORNER.spef \
                         SLICE_NETLIST=build/ela_slice/final.v SLICE_SPEF=build/ela_slice/final_CORNER.spef
flat_routed_ela_slice  = build/ela_slice/final.v build/ela_slice/final_slow.spef build/ela_slice/final_fast.spef
flat_routed_ela_top    = $(flat_routed_ela_slice) build/ela_top/final.v build/ela_top/final_slow.spef \
                         build/ela_top/final_fast.spef

define port_slacks
	echo "== port_slacks $(1) $(2) $(5)"; \
	LEVEL=$(1) BUILD=build/$(1) VIEW=$(2) CORNER=$$corner SDC=$(3) MODEL=$(4) REPORT=$(5) $(slack_inputs_$(1)) \
	    $(TIMING_RUN) scripts/port_slacks.tcl > $(basename $(5)).log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS)' $(basename $(5)).log; \
	grep -qE '^PASS port_slacks' $(basename $(5)).log && [ $$status -eq 0 ] \
	    || { tail -5 $(basename $(5)).log; echo "FAIL port_slacks $(1) $(2) $(5)"; exit 1; }
endef

# Budget check
# Both levels flat under the chip's constraints and under the project's as the timer resolved
# them, at the slow and fast corners of both modes. Every port must meet its budget under the
# chip's file, and no budget of the chip's file may be looser than the project's.
BUDGET_CHECK = budget_check

build/%/budget_check.digest: FORCE build/%/sdc.done scripts/port_slacks.tcl scripts/measure.tcl \
        scripts/budget_check.py scripts/port_groups.py
	$(call refresh_routed_digest,$(flat_routed_$*))

build/%/budget_check/budget_check.rst: build/%/budget_check.digest
	@mkdir -p $(@D)
	@for mode in $(modes); do for corner in slow fast; do \
	    $(call port_slacks,$*,flat,build/$*/views/$*_$${mode}_$$corner.sdc,,$(@D)/chip_$${mode}_$$corner.rpt); \
	    $(call port_slacks,$*,flat,build/$*/resolved/$*_$${mode}_$$corner.sdc,,$(@D)/project_$${mode}_$$corner.rpt); \
	done; done
	python3 scripts/budget_check.py $* $(@D) build/$*/views $@ | tee $(@D)/budget_check.log; exit $${PIPESTATUS[0]}

check-budgets: build/ela_slice/budget_check/budget_check.rst build/ela_top/budget_check/budget_check.rst

# The check must fail on a chip file whose dbg_in_valid budget is 0.1 ns looser than the
# project's, on a missing report and on a line that it cannot read.
check-budgets-bad: build/ela_top/budget_check/budget_check.rst
	@rm -rf build/ela_top/budget_check/bad && mkdir -p build/ela_top/budget_check/bad/views
	@cp build/ela_top/views/ela_top_*.sdc build/ela_top/budget_check/bad/views/
	@awk '/^set_input_delay .* -max .*get_ports \{dbg_in_valid\}/ { $$2 = sprintf("%.4f", $$2 - 0.1) } { print }' \
	    build/ela_top/views/ela_top_func_slow.sdc > build/ela_top/budget_check/bad/views/ela_top_func_slow.sdc
	@cp build/ela_top/budget_check/*.rpt build/ela_top/budget_check/bad/
	@rm build/ela_top/budget_check/bad/project_shift_fast.rpt
	@sed -i 's/^PORT xtrig_in\[0\] input/PORT xtrig_in[0] in put/' build/ela_top/budget_check/bad/chip_shift_slow.rpt
	@corner=slow; $(call port_slacks,ela_top,flat,build/ela_top/budget_check/bad/views/ela_top_func_slow.sdc,,build/ela_top/budget_check/bad/chip_func_slow.rpt)
	@if python3 scripts/budget_check.py ela_top build/ela_top/budget_check/bad build/ela_top/budget_check/bad/views \
	        build/ela_top/budget_check/bad/budget_check.rst > build/ela_top/budget_check/bad/budget_check.log 2>&1; then \
	    echo "FAIL budget_check passed its bad case"; exit 1; \
	fi
	@for item in "dbg_in_valid setup, func at slow: chip file" "missing report" "unparsed line"; do \
	    grep -q "^FAIL   $$item" build/ela_top/budget_check/bad/budget_check.log \
	        || { tail -5 build/ela_top/budget_check/bad/budget_check.log; echo "FAIL budget_check missed: $$item"; exit 1; }; \
	    echo "PASS budget_check caught: $$item"; \
	done

# Abstract check
# The pins of the LEF against the routed DEF, and the check seen failing on a LEF with a
# moved pin, a pin on another layer and TopMetal2 left open.
check-abstract: $(TOP_VIEWS)/ela_top.lef
	$(call check,ela_top,check_abstract,check_abstract,DEF=build/ela_top/final.def LEF=$<)

check-abstract-bad: $(TOP_VIEWS)/ela_top.lef
	@mkdir -p $(BAD)
	python3 tests/cases/bad_top_abstract.py $< $(BAD)/ela_top.lef
	$(call expect_fail,ela_top,check_abstract,pin clk shapes differ,DEF=build/ela_top/final.def LEF=$(BAD)/ela_top.lef)
	@for item in "pin dbg_clk shapes differ" "TopMetal2 obstruction"; do \
	    grep -q "^FAIL   $$item" $(BAD)/check_abstract_ela_top.log \
	        || { echo "FAIL check_abstract missed: $$item"; exit 1; }; \
	    echo "PASS check_abstract caught: $$item"; \
	done

# Model check
# Every port's slack from the top's timing model in a one-cell wrapper and from the flat
# netlists of both levels, under the chip's constraints of the corner, functional mode.
model_views = $(foreach corner,slow fast,$(TOP_VIEWS)/ela_top_$(corner).lib) build/ela_top/sdc.done

build/ela_top/model_check.digest: FORCE scripts/port_slacks.tcl scripts/measure.tcl scripts/model_check.py $(model_views)
	$(call refresh_routed_digest,$(flat_routed) build/ela_top/final_slow.spef build/ela_top/final_fast.spef)

$(MODEL_CHECK)/model_check.rst: build/ela_top/model_check.digest
	@mkdir -p $(@D)
	@for corner in slow fast; do for view in model flat; do \
	    echo "== port_slacks $$view $$corner"; \
	    LEVEL=ela_top BUILD=build/ela_top VIEW=$$view CORNER=$$corner \
	    SDC=$(TOP_VIEWS)/ela_top_func_$$corner.sdc MODEL=$(TOP_VIEWS)/ela_top_$$corner.lib \
	    $(slack_inputs_ela_top) \
	    REPORT=$(@D)/$${view}_$$corner.rpt \
	        $(TIMING_RUN) scripts/port_slacks.tcl > $(@D)/$${view}_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(FIGURE|NOTE|FAIL|PASS)' $(@D)/$${view}_$$corner.log; \
	    grep -qE '^PASS port_slacks' $(@D)/$${view}_$$corner.log && [ $$status -eq 0 ] \
	        || { tail -5 $(@D)/$${view}_$$corner.log; echo "FAIL port_slacks $$view $$corner"; exit 1; }; \
	done; done
	python3 scripts/model_check.py $(@D) $@ | tee $(@D)/model_check.log; exit $${PIPESTATUS[0]}

check-model: $(MODEL_CHECK)/model_check.rst

# The comparison must fail on a missing report, a line it cannot read and a port whose model
# slack is off by 0.1 ns.
check-model-bad: $(MODEL_CHECK)/model_check.rst
	@rm -rf $(MODEL_CHECK)/bad && mkdir -p $(MODEL_CHECK)/bad
	@cp $(MODEL_CHECK)/model_slow.rpt $(MODEL_CHECK)/flat_slow.rpt $(MODEL_CHECK)/flat_fast.rpt $(MODEL_CHECK)/bad/
	@sed -i 's/^PORT xtrig_in\[0\] input/PORT xtrig_in[0] in put/' $(MODEL_CHECK)/bad/flat_slow.rpt
	@awk '$$1 == "PORT" && $$2 == "probe_n0[0]" { $$4 = sprintf("%.4f", $$4 - 0.1) } { print }' \
	    $(MODEL_CHECK)/model_slow.rpt > $(MODEL_CHECK)/bad/model_slow.rpt
	@if python3 scripts/model_check.py $(MODEL_CHECK)/bad $(MODEL_CHECK)/bad/model_check.rst \
	        > $(MODEL_CHECK)/bad/model_check.log 2>&1; then \
	    echo "FAIL model_check passed its bad case"; exit 1; \
	fi
	@for item in "missing report" "unparsed line" "probe_n\* setup at slow"; do \
	    grep -q "^FAIL   $$item" $(MODEL_CHECK)/bad/model_check.log \
	        || { tail -5 $(MODEL_CHECK)/bad/model_check.log; echo "FAIL model_check missed: $$item"; exit 1; }; \
	    echo "PASS model_check caught: $$item"; \
	done

# Hand-off folder
# GDS, netlist and SPEF of both levels at each corner, the LEF and Liberty views of both, the
# chip's constraints of the top, the project's constraints by level and mode, and the model
# check, with a manifest.
handoff_views = $(TOP_VIEWS)/ela_top.lef $(foreach corner,$(corners),$(TOP_VIEWS)/ela_top_$(corner).lib) \
                $(call chip_sdcs,ela_slice) $(call chip_sdcs,ela_top)

# The routed layouts come first, so that a clean checkout builds the whole folder. With the
# layouts up to date their stages do nothing.
handoff:
	$(MAKE) route-all
	$(MAKE) handoff-folder

handoff-folder: $(TOP_VIEWS)/ela_top.lef build/ela_slice/sdc.done build/ela_top/sdc.done $(MODEL_CHECK)/model_check.rst \
        check-abstract
	@for file in $(handoff_routed); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for level in ela_slice ela_top; do \
	    cp build/$$level/final.gds $(HANDOFF)/$$level.gds; \
	    cp build/$$level/final.v $(HANDOFF)/$$level.v; \
	    cp build/$$level/final.spef $(HANDOFF)/$${level}_typ.spef; \
	    for corner in slow fast; do cp build/$$level/final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; done; \
	done
	cp $(slice_views) $(handoff_views) $(MODEL_CHECK)/model_check.rst $(HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/
	python3 scripts/handoff_manifest.py $(HANDOFF)
	@ls $(HANDOFF)
