# ---------------------------------------------------------------
# handoff.mk  Top views, their checks and the hand-off folder
# ---------------------------------------------------------------

.PHONY: handoff handoff-folder top-views check-abstract check-abstract-bad check-model check-model-bad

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
top-views: $(TOP_VIEWS)/ela_top.lef $(TOP_VIEWS)/ela_top_func_slow.sdc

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

# Constraints for the chip, by mode and corner
build/ela_top/sdc.digest: FORCE flow/top_sdc.tcl flow/common.tcl flow/ela_top/setup.tcl $(LAYOUT_HOOKS) \
        constraints/ela_top_func.sdc constraints/ela_top_shift.sdc constraints/ela_top_ports.sdc
	$(call refresh_routed_digest,$(top_routed) $(slice_views))

$(TOP_VIEWS)/ela_top_func_slow.sdc: build/ela_top/sdc.digest
	@mkdir -p $(@D) build/ela_top/logs
	for mode in func shift; do for corner in $(corners); do \
	    LEVEL=ela_top BUILD=build/ela_top MODE=$$mode CORNER=$$corner \
	        $(PNR_RUN) -log build/ela_top/logs/9_sdc_$${mode}_$$corner.log flow/top_sdc.tcl > /dev/null 2>&1 \
	        || { tail -20 build/ela_top/logs/9_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done

$(filter-out %_func_slow.sdc,$(foreach mode,func shift,$(foreach corner,$(corners),$(TOP_VIEWS)/ela_top_$(mode)_$(corner).sdc))): \
        $(TOP_VIEWS)/ela_top_func_slow.sdc ;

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
model_views = $(foreach corner,slow fast,$(TOP_VIEWS)/ela_top_$(corner).lib $(TOP_VIEWS)/ela_top_func_$(corner).sdc)

build/ela_top/model_check.digest: FORCE scripts/port_slacks.tcl scripts/measure.tcl scripts/model_check.py $(model_views)
	$(call refresh_routed_digest,$(flat_routed) build/ela_top/final_slow.spef build/ela_top/final_fast.spef)

$(MODEL_CHECK)/model_check.rst: build/ela_top/model_check.digest
	@mkdir -p $(@D)
	@for corner in slow fast; do for view in model flat; do \
	    echo "== port_slacks $$view $$corner"; \
	    LEVEL=ela_top BUILD=build/ela_top VIEW=$$view CORNER=$$corner \
	    SDC=$(TOP_VIEWS)/ela_top_func_$$corner.sdc MODEL=$(TOP_VIEWS)/ela_top_$$corner.lib \
	    TOP_NETLIST=build/ela_top/final.v SLICE_NETLIST=build/ela_slice/final.v \
	    TOP_SPEF=build/ela_top/final_CORNER.spef SLICE_SPEF=build/ela_slice/final_CORNER.spef \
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
                $(foreach mode,func shift,$(foreach corner,$(corners),$(TOP_VIEWS)/ela_top_$(mode)_$(corner).sdc))

# The routed layouts come first, so that a clean checkout builds the whole folder. With the
# layouts up to date their stages do nothing.
handoff:
	$(MAKE) route-all
	$(MAKE) handoff-folder

handoff-folder: $(handoff_views) $(MODEL_CHECK)/model_check.rst check-abstract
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
