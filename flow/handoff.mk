# ---------------------------------------------------------------
# handoff.mk  Hand-off views, their checks and the folder
# ---------------------------------------------------------------

.PHONY: handoff handoff-folder handoff-files top-views chip-sdc models check-abstract check-abstract-bad \
        check-abstract-route check-abstract-route-bad \
        check-budgets check-budgets-bad check-model check-model-bad check-model-arc-bad \
        check-lef check-lef-bad

# Top's build folder
# TOP_BUILD names the folder of the top that the targets below take, and the hand-off folder
# is gathered from HANDOFF_TOP.
TOP_BUILD      ?= ela_top
HANDOFF_TOP    ?= ela_top
top_builds      = ela_top
TOP_VIEWS       = build/$(TOP_BUILD)/views
ABSTRACT_ROUTE  = build/$(TOP_BUILD)/abstract_route
HANDOFF         = build/handoff
folders         = ela_slice $(TOP_BUILD)
modes           = func shift
corners         = slow typ fast

# Routed inputs
# The layout's products are hashed into the digests below and are never prerequisites. Named
# as prerequisites, they would send make through every stage digest, which holds the thread
# count, and rebuild the layout.
routed         = build/$(1)/6_final.odb build/$(1)/final.spef build/$(1)/final_slow.spef build/$(1)/final_fast.spef
handoff_routed = $(foreach folder,$(folders),build/$(folder)/final.gds build/$(folder)/final.v \
                     build/$(folder)/final.spef build/$(folder)/final_slow.spef build/$(folder)/final_fast.spef) $(slice_views)
flat_routed_ela_slice = build/ela_slice/final.v build/ela_slice/final_slow.spef build/ela_slice/final_fast.spef
flat_routed_ela_top   = $(flat_routed_ela_slice) build/ela_top/final.v build/ela_top/final_slow.spef \
                        build/ela_top/final_fast.spef
# The nominal parasitics beside each netlist, which the model check times at the typical corner
typ_routed = $(patsubst %/final.v,%/final.spef,$(filter %/final.v,$(flat_routed_$(1))))

# Digest of routed files and sources
# As refresh_digest, with the routed files given apart. A missing file fails the digest.
define refresh_routed_digest
	@mkdir -p $(@D)
	@sha256sum $(1) $(filter-out FORCE,$^) > $@.new || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Products of a build folder by mode and corner, named after its level
chip_sdcs   = $(foreach mode,$(modes),$(foreach corner,$(corners),build/$(1)/views/$(call level_of,$(1))_$(mode)_$(corner).sdc))
chip_models = $(foreach mode,$(modes),$(foreach corner,$(corners),build/$(1)/views/$(call level_of,$(1))_$(mode)_$(corner).lib))

# Physical view of the top
top-views: $(TOP_VIEWS)/ela_top.lef build/$(TOP_BUILD)/sdc.done build/$(TOP_BUILD)/models.done

$(top_builds:%=build/%/views.digest): build/%/views.digest: FORCE flow/top_views.tcl flow/common.tcl \
        flow/ela_top/setup.tcl $(LAYOUT_HOOKS)
	$(call refresh_routed_digest,$(call routed,$*) $(slice_views))

$(top_builds:%=build/%/views/ela_top.lef): build/%/views/ela_top.lef: build/%/views.digest
	@mkdir -p $(@D) build/$*/logs
	LEVEL=ela_top BUILD=build/$* $(PNR_RUN) -log build/$*/logs/9_views.log flow/top_views.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/9_views.log; exit 1; }

# Constraints for the chip, by level, mode and corner
# Each port delay is written as a number from the clock edge at the port. The stamp holds the
# files' hashes, so that a later digest sees their content.
build/%/sdc.digest: FORCE flow/chip_sdc.tcl flow/common.tcl flow/$$(call level_of,$$*)/setup.tcl $(LAYOUT_HOOKS) \
        constraints/$$(call level_of,$$*)_func.sdc constraints/$$(call level_of,$$*)_shift.sdc \
        constraints/$$(call level_of,$$*)_ports.sdc
	$(call refresh_routed_digest,$(call routed,$*) $(views_$(call level_of,$*)))

build/%/sdc.done: build/%/sdc.digest
	@mkdir -p build/$*/views build/$*/logs
	for mode in $(modes); do for corner in $(corners); do \
	    LEVEL=$(call level_of,$*) BUILD=build/$* MODE=$$mode CORNER=$$corner \
	        $(PNR_RUN) -log build/$*/logs/chip_sdc_$${mode}_$$corner.log flow/chip_sdc.tcl > /dev/null 2>&1 \
	        || { tail -20 build/$*/logs/chip_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	sha256sum $(call chip_sdcs,$*) > $@

chip-sdc: build/ela_slice/sdc.done build/$(TOP_BUILD)/sdc.done

# Timing models for the chip, by level, mode and corner
# Each corner is written in a session of its own, since with several corners loaded every
# model takes the slow corner's clock-to-output. The whole model stays in build/LEVEL/models,
# and the hand-off model keeps arcs only on the ports that have a budget in its mode. The
# top's sessions read the slice's flow views, as its sign-off does.
build/%/models.digest: FORCE flow/timing_model.tcl flow/common.tcl flow/$$(call level_of,$$*)/setup.tcl $(LAYOUT_HOOKS) \
        constraints/$$(call level_of,$$*)_func.sdc constraints/$$(call level_of,$$*)_shift.sdc \
        constraints/$$(call level_of,$$*)_ports.sdc scripts/model_arcs.py scripts/port_groups.py build/%/sdc.done
	$(call refresh_routed_digest,$(call routed,$*) $(views_$(call level_of,$*)))

build/%/models.done: build/%/models.digest
	@mkdir -p build/$*/models build/$*/views build/$*/logs
	for mode in $(modes); do for corner in $(corners); do \
	    LEVEL=$(call level_of,$*) BUILD=build/$* MODE=$$mode CORNER=$$corner \
	        $(PNR_RUN) -log build/$*/logs/model_$${mode}_$$corner.log flow/timing_model.tcl > /dev/null 2>&1 \
	        || { tail -20 build/$*/logs/model_$${mode}_$$corner.log; exit 1; }; \
	    model=$(call level_of,$*)_$${mode}_$$corner; \
	    python3 scripts/model_arcs.py build/$*/models/$$model.lib build/$*/views/$$model.sdc \
	        build/$*/views/$$model.lib || exit 1; \
	done; done
	sha256sum $(call chip_models,$*) build/$*/models/*.lib > $@

models: build/ela_slice/models.done build/$(TOP_BUILD)/models.done

# Port slacks
# One run of scripts/port_slacks.tcl: build folder, view, constraints, model and report, with
# the shell's corner. A level is timed flat on its own netlist and parasitics, the top with
# every slice instance on the slice's.
slack_inputs_ela_slice   = NETLIST=build/ela_slice/final.v SPEF=build/ela_slice/final_CORNER.spef
slack_inputs_ela_top     = NETLIST=build/ela_top/final.v SPEF=build/ela_top/final_CORNER.spef \
                           SLICE_NETLIST=build/ela_slice/final.v SLICE_SPEF=build/ela_slice/final_CORNER.spef

define port_slacks
	echo "== port_slacks $(1) $(2) $(5)"; \
	LEVEL=$(call level_of,$(1)) BUILD=build/$(1) VIEW=$(2) CORNER=$$corner SDC=$(3) MODEL=$(4) REPORT=$(5) $(slack_inputs_$(1)) \
	    $(TIMING_RUN) scripts/port_slacks.tcl > $(basename $(5)).log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS)' $(basename $(5)).log; \
	grep -qE '^PASS port_slacks' $(basename $(5)).log && [ $$status -eq 0 ] \
	    || { tail -5 $(basename $(5)).log; echo "FAIL port_slacks $(1) $(2) $(5)"; exit 1; }
endef

# Two reports of a level by mode and corner, then the check on them
# Check name; the first report's name, view and model, under the chip's constraints; the
# second's name and the folder of its constraints, timed flat; the corners.
define check_reports
	@mkdir -p $(@D)
	@for mode in $(modes); do for corner in $(7); do \
	    name=$(call level_of,$*)_$${mode}_$$corner; \
	    $(call port_slacks,$*,$(3),build/$*/views/$$name.sdc,$(4),$(@D)/$(2)_$${mode}_$$corner.rpt); \
	    $(call port_slacks,$*,flat,build/$*/$(6)/$$name.sdc,,$(@D)/$(5)_$${mode}_$$corner.rpt); \
	done; done
	python3 scripts/$(1).py $(call level_of,$*) $(@D) build/$*/views $@ | tee $(@D)/$(1).log; exit $${PIPESTATUS[0]}
endef

# Items that a check's log must fail on: log, check name, then the items
define expect_items
	@for item in $(3); do \
	    grep -q "^FAIL   $$item" $(1) || { tail -5 $(1); echo "FAIL $(2) missed: $$item"; exit 1; }; \
	    echo "PASS $(2) caught: $$item"; \
	done
endef

# Budget check
# Each level flat under the chip's constraints and under the project's as the timer resolved
# them, at the slow and fast corners of both modes. Every port must meet its budget under the
# chip's file, and no budget of the chip's file may be looser than the project's.
build/%/budget_check.digest: FORCE build/%/sdc.done scripts/port_slacks.tcl scripts/measure.tcl \
        scripts/budget_check.py scripts/port_groups.py
	$(call refresh_routed_digest,$(flat_routed_$*))

build/%/budget_check/budget_check.rst: build/%/budget_check.digest
	$(call check_reports,budget_check,chip,flat,,project,resolved,slow fast)

check-budgets: $(foreach folder,$(folders),build/$(folder)/budget_check/budget_check.rst)

# The check must fail on a chip file whose dbg_in_valid budget is 0.1 ns looser than the
# project's, on a missing report and on a line that it cannot read.
BAD_BUDGET = build/$(TOP_BUILD)/budget_check/bad
budget_bad_items = "dbg_in_valid setup, func at slow: chip file +0.\(0999\|100[01]\) ns looser" "missing report" "unparsed line"

check-budgets-bad: build/$(TOP_BUILD)/budget_check/budget_check.rst
	@rm -rf $(BAD_BUDGET) && mkdir -p $(BAD_BUDGET)/views
	@cp $(TOP_VIEWS)/ela_top_*.sdc $(BAD_BUDGET)/views/
	@cp build/$(TOP_BUILD)/budget_check/*.rpt $(BAD_BUDGET)/
	@awk '/^set_input_delay .* -max .*get_ports \{dbg_in_valid\}/ { $$2 = sprintf("%.4f", $$2 - 0.1) } { print }' \
	    $(TOP_VIEWS)/ela_top_func_slow.sdc > $(BAD_BUDGET)/views/ela_top_func_slow.sdc
	@rm $(BAD_BUDGET)/project_shift_fast.rpt
	@sed -i 's/^PORT xtrig_in\[0\] input/PORT xtrig_in[0] in put/' $(BAD_BUDGET)/chip_shift_slow.rpt
	@corner=slow; $(call port_slacks,$(TOP_BUILD),flat,$(BAD_BUDGET)/views/ela_top_func_slow.sdc,,$(BAD_BUDGET)/chip_func_slow.rpt)
	@if python3 scripts/budget_check.py ela_top $(BAD_BUDGET) $(BAD_BUDGET)/views $(BAD_BUDGET)/budget_check.rst \
	        > $(BAD_BUDGET)/budget_check.log 2>&1; then \
	    echo "FAIL budget_check passed its bad case"; exit 1; \
	fi
	$(call expect_items,$(BAD_BUDGET)/budget_check.log,budget_check,$(budget_bad_items))

# Model check
# Every port of each level at the three corners of both modes, under the chip's constraints of
# that mode and corner: once from the hand-off model in a one-cell wrapper, and once flat from
# the netlists with their parasitics, the nominal ones at the typical corner.
build/%/model_check.digest: FORCE build/%/sdc.done build/%/models.done scripts/port_slacks.tcl scripts/measure.tcl \
        scripts/model_check.py scripts/port_groups.py
	$(call refresh_routed_digest,$(flat_routed_$*) $(call typ_routed,$*))

build/%/model_check/model_check.rst: build/%/model_check.digest
	$(call check_reports,model_check,model,model,build/$*/views/$$name.lib,flat,views,$(corners))

check-model: $(foreach folder,$(folders),build/$(folder)/model_check/model_check.rst)

# The comparison must fail on a missing report, a line that it cannot read, a port whose model
# setup slack is 0.1 ns off at the slow corner and one whose hold slack is at the typical.
BAD_MODEL = build/$(TOP_BUILD)/model_check/bad
model_bad_items = "missing report" "unparsed line" "probe_n0\[0\] setup, func at slow: model -0.\(0[5-9]\|1[0-4]\)[0-9] ns off" \
                  "probe_e0\[0\] hold, func at typ: model +0.\(0[5-9]\|1[0-4]\)[0-9] ns off"

check-model-bad: build/$(TOP_BUILD)/model_check/model_check.rst
	@rm -rf $(BAD_MODEL) && mkdir -p $(BAD_MODEL)
	@cp build/$(TOP_BUILD)/model_check/*.rpt $(BAD_MODEL)/
	@rm $(BAD_MODEL)/model_shift_fast.rpt
	@sed -i 's/^PORT xtrig_in\[0\] input/PORT xtrig_in[0] in put/' $(BAD_MODEL)/flat_func_slow.rpt
	@awk '$$1 == "PORT" && $$2 == "probe_n0[0]" { $$4 = sprintf("%.4f", $$4 - 0.1) } { print }' \
	    build/$(TOP_BUILD)/model_check/model_func_slow.rpt > $(BAD_MODEL)/model_func_slow.rpt
	@awk '$$1 == "PORT" && $$2 == "probe_e0[0]" { $$5 = sprintf("%.4f", $$5 + 0.1) } { print }' \
	    build/$(TOP_BUILD)/model_check/model_func_typ.rpt > $(BAD_MODEL)/model_func_typ.rpt
	@if python3 scripts/model_check.py ela_top $(BAD_MODEL) $(TOP_VIEWS) $(BAD_MODEL)/model_check.rst \
	        > $(BAD_MODEL)/model_check.log 2>&1; then \
	    echo "FAIL model_check passed its bad case"; exit 1; \
	fi
	$(call expect_items,$(BAD_MODEL)/model_check.log,model_check,$(model_bad_items))

# The check must fail on a slice model whose setup arc at probe3[5] is 0.1 ns longer, timed
# again in its wrapper, and name that port.
BAD_ARC = build/ela_slice/model_check/bad
arc_bad_items = "probe3\[5\] setup, func at slow: model -0.\(0[5-9]\|1[0-4]\)[0-9] ns off"

check-model-arc-bad: build/ela_slice/model_check/model_check.rst
	@rm -rf $(BAD_ARC) && mkdir -p $(BAD_ARC)
	@cp build/ela_slice/model_check/*.rpt $(BAD_ARC)/
	python3 tests/cases/bad_model_arc.py build/ela_slice/views/ela_slice_func_slow.lib 'probe3[5]' setup_rising 0.1 \
	    $(BAD_ARC)/ela_slice_func_slow.lib
	@corner=slow; $(call port_slacks,ela_slice,model,build/ela_slice/views/ela_slice_func_slow.sdc,$(BAD_ARC)/ela_slice_func_slow.lib,$(BAD_ARC)/model_func_slow.rpt)
	@if python3 scripts/model_check.py ela_slice $(BAD_ARC) build/ela_slice/views $(BAD_ARC)/model_check.rst \
	        > $(BAD_ARC)/model_check.log 2>&1; then \
	    echo "FAIL model_check passed its bad model"; exit 1; \
	fi
	$(call expect_items,$(BAD_ARC)/model_check.log,model_check,$(arc_bad_items))

# Abstract check
# The pins of the LEF against the routed DEF, and the check seen failing on a LEF with a
# moved pin, a pin on another layer and TopMetal2 left open.
check-abstract: $(TOP_VIEWS)/ela_top.lef
	$(call check,ela_top,check_abstract,check_abstract,DEF=build/$(TOP_BUILD)/final.def LEF=$<)

check-abstract-bad: $(TOP_VIEWS)/ela_top.lef
	@mkdir -p $(BAD)
	python3 tests/cases/bad_top_abstract.py $< $(BAD)/ela_top.lef
	$(call expect_fail,ela_top,check_abstract,pin clk shapes differ,DEF=build/$(TOP_BUILD)/final.def LEF=$(BAD)/ela_top.lef)
	@for item in "pin dbg_clk shapes differ" "TopMetal2 obstruction"; do \
	    grep -q "^FAIL   $$item" $(BAD)/check_abstract_ela_top.log \
	        || { echo "FAIL check_abstract missed: $$item"; exit 1; }; \
	    echo "PASS check_abstract caught: $$item"; \
	done

# Abstract routed on a test die
# The LEF is placed in a die 151.2 um larger on every side, and each signal pin is routed to a
# die pin facing it. The check fails on a router violation, a wiring fault, an open and a
# shape inside the block's outline off its own pin. The route is redone only when the LEF or
# its scripts change.
abstract_route_inputs = LEF=$(1)/ela_top.lef DEF=$(1)/route.def LOG=$(1)/route.log \
                        DRC="$(1)/drc.rpt $(1)/check_drc.rpt"

define route_abstract
	@mkdir -p $(2)
	LEVEL=ela_top BUILD=build/$(TOP_BUILD) ABSTRACT=$(1) OUT=$(2) \
	    $(PNR_RUN) -log $(2)/route.log flow/abstract_route.tcl > /dev/null 2>&1 \
	    || { rm -f $(2)/route.def; tail -20 $(2)/route.log; exit 1; }
endef

build/$(TOP_BUILD)/abstract_route.digest: FORCE $(TOP_VIEWS)/ela_top.lef flow/abstract_route.tcl flow/common.tcl \
        flow/ela_top/setup.tcl $(LAYOUT_HOOKS)
	$(call refresh_routed_digest,$(TECH_LEF) $(CELL_LEF))

$(ABSTRACT_ROUTE)/route.def: build/$(TOP_BUILD)/abstract_route.digest
	@mkdir -p $(@D)
	cp $(TOP_VIEWS)/ela_top.lef $(@D)/ela_top.lef
	$(call route_abstract,$(@D)/ela_top.lef,$(@D))

check-abstract-route: $(ABSTRACT_ROUTE)/route.def
	$(call check,ela_top,check_abstract_route,check_abstract_route,$(call abstract_route_inputs,$(ABSTRACT_ROUTE)))

# The check must fail on a LEF whose pin dbg_in_valid lies 300 um inside the block, and name
# that pin for its wires inside the outline and its violations.
check-abstract-route-bad: $(TOP_VIEWS)/ela_top.lef
	@mkdir -p $(BAD)/abstract_route
	python3 tests/cases/bad_abstract_route.py $< $(BAD)/abstract_route/ela_top.lef
	$(call route_abstract,$(BAD)/abstract_route/ela_top.lef,$(BAD)/abstract_route)
	$(call expect_fail,ela_top,check_abstract_route,pin dbg_in_valid: .* inside,$(call abstract_route_inputs,$(BAD)/abstract_route))
	@grep -q "^FAIL   pin dbg_in_valid: [0-9]* violations in drc.rpt" $(BAD)/check_abstract_route_ela_top.log \
	    || { echo "FAIL check_abstract_route missed: pin dbg_in_valid violations"; exit 1; }
	@echo "PASS check_abstract_route caught: pin dbg_in_valid violations"

# LEF against an earlier release
# LEF_REFERENCE names a folder with the LEF of both levels as built from an earlier release's
# commit. Each level's LEF must equal its reference line for line, comments aside, and a
# difference is listed by pin. The comparison must fail on the top's LEF with the pin
# dbg_in_valid moved one track, and on that pin alone.
LEF_CHECK = build/checks/lef

check-lef: build/ela_slice/views/ela_slice.lef build/ela_top/views/ela_top.lef
	@test -n "$(LEF_REFERENCE)" || { echo "FAIL check-lef: LEF_REFERENCE names no folder"; exit 1; }
	@mkdir -p $(LEF_CHECK)
	@status=0; for level in ela_slice ela_top; do \
	    python3 scripts/compare_lef.py $(LEF_REFERENCE)/$$level.lef build/$$level/views/$$level.lef \
	        | tee $(LEF_CHECK)/compare_lef_$$level.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

check-lef-bad: build/ela_top/views/ela_top.lef
	@mkdir -p $(LEF_CHECK)/bad
	python3 tests/cases/bad_lef_pin.py $< dbg_in_valid $(LEF_CHECK)/bad/ela_top.lef
	@if python3 scripts/compare_lef.py $< $(LEF_CHECK)/bad/ela_top.lef > $(LEF_CHECK)/bad/compare_lef.log 2>&1; then \
	    cat $(LEF_CHECK)/bad/compare_lef.log; echo "FAIL compare_lef passed a moved pin"; exit 1; \
	fi
	@grep '^FAIL' $(LEF_CHECK)/bad/compare_lef.log
	@test "$$(grep -c '^FAIL   ' $(LEF_CHECK)/bad/compare_lef.log)" = 1 \
	    && grep -q '^FAIL   pin dbg_in_valid: shapes differ' $(LEF_CHECK)/bad/compare_lef.log \
	    || { echo "FAIL compare_lef missed: pin dbg_in_valid shapes, and only they"; exit 1; }
	@echo "PASS compare_lef caught: pin dbg_in_valid shapes differ"

# Hand-off folder
# GDS, netlist and SPEF of both levels at each corner, the top's LEF, the chip's constraints
# and timing models of both levels by mode and corner, the slice's views that the top's flow
# reads, the project's constraints, and the results of the budget and model checks, with a
# manifest. Files are named after their level, and the manifest names the folder that each
# came from.
handoff_views = $(TOP_VIEWS)/ela_top.lef $(foreach folder,$(folders),$(call chip_sdcs,$(folder)) $(call chip_models,$(folder)))
handoff_checks = $(foreach folder,$(folders),build/$(folder)/budget_check/budget_check.rst \
                     build/$(folder)/model_check/model_check.rst)

# The routed layouts come first, so that a clean checkout builds the whole folder. With them
# up to date their stages do nothing.
handoff:
	$(MAKE) route-all
	$(MAKE) handoff-folder

# The top's checks write their logs under build/checks/HANDOFF_TOP.
handoff-folder:
	$(MAKE) handoff-files TOP_BUILD=$(HANDOFF_TOP) CHECKS=build/checks/$(HANDOFF_TOP)

handoff-files: $(TOP_VIEWS)/ela_top.lef $(foreach folder,$(folders),build/$(folder)/sdc.done build/$(folder)/models.done) \
        $(handoff_checks) check-abstract check-abstract-route
	@for file in $(handoff_routed) $(handoff_views); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	for pair in $(foreach folder,$(folders),$(folder):$(call level_of,$(folder))); do \
	    folder=build/$${pair%:*}; level=$${pair#*:}; \
	    cp $$folder/final.gds $(HANDOFF)/$$level.gds; \
	    cp $$folder/final.v $(HANDOFF)/$$level.v; \
	    cp $$folder/final.spef $(HANDOFF)/$${level}_typ.spef; \
	    for corner in slow fast; do cp $$folder/final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; done; \
	    for check in budget_check model_check; do cp $$folder/$$check/$$check.rst $(HANDOFF)/$${level}_$$check.rst; done; \
	done
	cp $(slice_views) $(handoff_views) $(HANDOFF)/
	cp constraints/*.sdc $(HANDOFF)/
	python3 scripts/handoff_manifest.py $(HANDOFF) $(foreach folder,$(folders),build/$(folder))
	@ls $(HANDOFF)
