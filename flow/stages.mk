# ---------------------------------------------------------------
# stages.mk  Stage rules, redone when input content changes
# ---------------------------------------------------------------

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE

# Design lists
# designs/LEVEL.json names the RTL; DESIGN_JSON_LEVEL points elsewhere for a trial.
design_json = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
rtl_files   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(call design_json,$(1)) 2>/dev/null)

# Content digests
# A digest file is rewritten only when the hashes of its inputs change, so each stage reruns on a
# change of content and never on a new date alone. The thread count counts as an input, since
# the router's results depend on it.
define refresh_digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings $(1)"; echo "threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Per level
macros_ela_slice = RM_IHPSG13_1P_512x64_c2_bm_bist
macros_ela_top   = RM_IHPSG13_1P_256x48_c2_bm_bist
blackbox_ela_top = ela_slice
# Every stage of the top reads the slice's timing views, so each has them among its inputs: the
# LEF alone leaves the floorplan unchanged when only the slice's timing moves.
slice_views      = build/ela_slice/views/ela_slice.lef $(foreach corner,slow typ fast,build/ela_slice/views/ela_slice_$(corner).lib)
views_ela_top    = $(slice_views)
settings         = SLICE_WIDTH=$(SLICE_WIDTH) SLICE_HEIGHT=$(SLICE_HEIGHT) SOUTH_PIN_SHIFT=$(SOUTH_PIN_SHIFT)

# VIEWS_FROM=3_place or 4_cts gives early views, from which the top can be placed before the
# slice routes.
VIEWS_FROM      ?= 6_final
export SLICE_WIDTH SLICE_HEIGHT SOUTH_PIN_SHIFT ALLOW_OVERFLOW VIEWS_FROM

# Overflow permission of one level (ALLOW_OVERFLOW_ela_top=1), or of every level
# (ALLOW_OVERFLOW=1). Kept per level so that a top taken past its overflow leaves the slice's
# stages as they are.
overflow = $(or $(ALLOW_OVERFLOW_$(1)),$(ALLOW_OVERFLOW))

flow_common = flow/common.tcl flow/scan.tcl flow/spares.tcl flow/stages.mk $(LAYOUT_HOOKS)

# 1 Synthesis
build/%/1_synth.digest: FORCE $$(call design_json,$$*) $$(call rtl_files,$$*) \
        constraints/$$*_func.sdc constraints/$$*_ports.sdc tools/synth.tcl tools/tools.mk
	$(call refresh_digest)

build/%/synth.v: build/%/1_synth.digest
	@mkdir -p build/$*/reports build/$*/logs
	@test -n "$(call rtl_files,$*)" || { echo "no RTL list in $(call design_json,$*)"; exit 1; }
	printf '%s\n' $(call rtl_files,$*) > build/$*/reports/synth_files.txt
	SYNTH_TOP=$* SYNTH_NETLIST=$@ SYNTH_REPORTS=build/$*/reports SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILE_LIST=build/$*/reports/synth_files.txt SYNTH_SDC=constraints/$*_func.sdc SYNTH_BLACKBOX="$(blackbox_$*)" \
	SYNTH_LIBS="$(SLOW_LIB) $(foreach macro,$(macros_$*),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(macros_$*),$(SRAM_VIEWS)/lef/$(macro).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    $(SYNTH_RUN) > build/$*/logs/1_synth.log 2>&1 || { tail -20 build/$*/logs/1_synth.log; exit 1; }
	@cp build/$*/logs/1_synth.log build/$*/logs/1_synth.$$(date +%Y%m%d-%H%M%S).log
	@$(SYNTH_SUMMARY) build/$*/logs/1_synth.log || true

# 2 Floorplan, power grid and scan swap
build/%/2_floorplan.digest: FORCE build/%/synth.v $(flow_common) flow/floorplan.tcl \
        flow/$$*/setup.tcl flow/$$*/floorplan.tcl flow/$$*/pdn.tcl $$(views_$$*)
	$(call refresh_digest,$(settings))

build/%/2_floorplan.odb: build/%/2_floorplan.digest
	@mkdir -p build/$*/logs
	LEVEL=$* BUILD=build/$* NETLIST=build/$*/synth.v \
	    $(PNR_RUN) -log build/$*/logs/2_floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/2_floorplan.log; exit 1; }
	@cp build/$*/logs/2_floorplan.log build/$*/logs/2_floorplan.$$(date +%Y%m%d-%H%M%S).log

# 3 Placement, scan stitching and repair
build/%/3_place.digest: FORCE build/%/2_floorplan.odb $(flow_common) flow/place.tcl \
        flow/$$*/setup.tcl flow/$$*/place.tcl constraints/$$*_func.sdc constraints/$$*_ports.sdc $$(views_$$*)
	$(call refresh_digest,$(settings))

build/%/3_place.odb: build/%/3_place.digest
	LEVEL=$* BUILD=build/$* \
	    $(PNR_RUN) -log build/$*/logs/3_place.log flow/place.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/3_place.log; exit 1; }
	@cp build/$*/logs/3_place.log build/$*/logs/3_place.$$(date +%Y%m%d-%H%M%S).log

# 4 Clock trees, setup and hold repair
build/%/4_cts.digest: FORCE build/%/3_place.odb $(flow_common) flow/cts.tcl flow/$$*/setup.tcl \
        $$(wildcard flow/$$*/clock.tcl) constraints/$$*_func.sdc constraints/$$*_ports.sdc $$(views_$$*)
	$(call refresh_digest)

build/%/4_cts.odb: build/%/4_cts.digest
	LEVEL=$* BUILD=build/$* \
	    $(PNR_RUN) -log build/$*/logs/4_cts.log flow/cts.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/4_cts.log; exit 1; }
	@cp build/$*/logs/4_cts.log build/$*/logs/4_cts.$$(date +%Y%m%d-%H%M%S).log

# 5 Global route, antennas, repair on routed estimates and fill
build/%/5_grt.digest: FORCE build/%/4_cts.odb $(flow_common) flow/grt.tcl flow/$$*/setup.tcl \
        constraints/$$*_func.sdc constraints/$$*_ports.sdc $$(views_$$*)
	$(call refresh_digest,ALLOW_OVERFLOW=$(call overflow,$*))

build/%/5_grt.odb: build/%/5_grt.digest
	LEVEL=$* BUILD=build/$* ALLOW_OVERFLOW=$(call overflow,$*) \
	    $(PNR_RUN) -log build/$*/logs/5_grt.log flow/grt.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/5_grt.log; exit 1; }
	@cp build/$*/logs/5_grt.log build/$*/logs/5_grt.$$(date +%Y%m%d-%H%M%S).log

# 6 Detailed route
build/%/5_route.digest: FORCE build/%/5_grt.odb $(flow_common) flow/route.tcl flow/$$*/setup.tcl \
        $$(wildcard flow/$$*/lanes.tcl) $$(views_$$*)
	$(call refresh_digest)

build/%/5_route.odb: build/%/5_route.digest
	LEVEL=$* BUILD=build/$* \
	    $(PNR_RUN) -log build/$*/logs/5_route.log flow/route.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/5_route.log; exit 1; }
	@cp build/$*/logs/5_route.log build/$*/logs/5_route.$$(date +%Y%m%d-%H%M%S).log

# 7 Timing repair on extracted wires, and the nets it touched routed again
build/%/5_eco.digest: FORCE build/%/5_route.odb $(flow_common) flow/extract.tcl flow/eco.tcl flow/$$*/setup.tcl \
        constraints/$$*_func.sdc constraints/$$*_ports.sdc $$(views_$$*)
	$(call refresh_digest,ALLOW_OVERFLOW=$(call overflow,$*))

build/%/5_eco.odb: build/%/5_eco.digest
	LEVEL=$* BUILD=build/$* STAGE=5_route ALLOW_OVERFLOW=$(call overflow,$*) \
	    $(PNR_RUN) -log build/$*/logs/5_extract.log flow/extract.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/5_extract.log; exit 1; }
	LEVEL=$* BUILD=build/$* \
	    $(PNR_RUN) -log build/$*/logs/5_eco.log flow/eco.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/5_eco.log; exit 1; }
	@cp build/$*/logs/5_eco.log build/$*/logs/5_eco.$$(date +%Y%m%d-%H%M%S).log

# 8 Checks, extraction, timing and netlist
build/%/6_final.digest: FORCE build/%/5_eco.odb $(flow_common) flow/final.tcl flow/$$*/setup.tcl \
        constraints/$$*_func.sdc constraints/$$*_ports.sdc $$(views_$$*)
	$(call refresh_digest,ALLOW_OVERFLOW=$(call overflow,$*))

build/%/6_final.odb: build/%/6_final.digest
	LEVEL=$* BUILD=build/$* ALLOW_OVERFLOW=$(call overflow,$*) \
	    $(PNR_RUN) -log build/$*/logs/6_final.log flow/final.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$*/logs/6_final.log; exit 1; }
	@cp build/$*/logs/6_final.log build/$*/logs/6_final.$$(date +%Y%m%d-%H%M%S).log

build/%/final.def build/%/final.v build/%/final.spef build/%/final_slow.spef build/%/final_fast.spef: build/%/6_final.odb ;

# 9 GDS
# The routed DEF is read with the LEF views and each cell is replaced by its own layout.
gds_lefs_ela_slice  = $(TECH_LEF) $(CELL_LEF) $(IHP)/lef/$(macros_ela_slice).lef
gds_lefs_ela_top    = $(TECH_LEF) $(CELL_LEF) $(IHP)/lef/$(macros_ela_top).lef build/ela_slice/views/ela_slice.lef
gds_cells_ela_slice = $(IHP)/gds/sg13g2_stdcell.gds $(IHP)/gds/$(macros_ela_slice).gds
gds_cells_ela_top   = $(IHP)/gds/sg13g2_stdcell.gds $(IHP)/gds/$(macros_ela_top).gds build/ela_slice/final.gds

build/%/final.gds: build/%/final.def flow/gds.py $$(gds_cells_$$*) $$(gds_lefs_$$*)
	$(GDS_RUN) flow/gds.py -rd layout_def=$< -rd out_gds=$@ -rd top_name=$* -rd layer_map=$(IHP)/sg13g2.map \
	    -rd lef_files="$(gds_lefs_$*)" -rd gds_files="$(gds_cells_$*)" > build/$*/logs/7_gds.log 2>&1 \
	    || { tail -20 build/$*/logs/7_gds.log; rm -f $@; exit 1; }

build/%/2_floorplan.def: build/%/2_floorplan.odb ;
build/%/3_place.def: build/%/3_place.odb ;
build/%/4_cts.def: build/%/4_cts.odb ;
build/%/5_grt.def: build/%/5_grt.odb ;
build/%/5_route.def: build/%/5_route.odb ;
build/%/6_final.def: build/%/6_final.odb ;

# 10 Slice views for the top, from the routed slice
views_source = build/ela_slice/$(VIEWS_FROM).odb $(if $(filter 6_final,$(VIEWS_FROM)),build/ela_slice/final.spef build/ela_slice/final_slow.spef build/ela_slice/final_fast.spef)

build/ela_slice/views.digest: FORCE $(views_source) $(flow_common) \
        flow/abstract.tcl flow/ela_slice/setup.tcl constraints/ela_slice_func.sdc constraints/ela_slice_ports.sdc
	$(call refresh_digest,VIEWS_FROM=$(VIEWS_FROM))

# Each corner's timing view is written in a session of its own, since with several corners
# loaded every view takes the slow corner's clock-to-output.
build/ela_slice/views/ela_slice.lef: build/ela_slice/views.digest
	@mkdir -p $(@D) build/ela_slice/logs
	for corner in slow typ fast; do \
	    LEVEL=ela_slice BUILD=build/ela_slice CORNER=$$corner \
	        $(PNR_RUN) -log build/ela_slice/logs/8_views_$$corner.log flow/abstract.tcl > /dev/null 2>&1 \
	        || { tail -20 build/ela_slice/logs/8_views_$$corner.log; exit 1; }; \
	done

build/ela_slice/views/ela_slice_%.lib: build/ela_slice/views/ela_slice.lef ;

# Pictures
# The top's picture draws each slice from the slice's routed DEF, so that DEF is an input too.
# The drawing is written in full colour and kept as a palette PNG.
picture_lefs_ela_slice = $(gds_lefs_ela_slice)
picture_lefs_ela_top   = $(gds_lefs_ela_top) $(IHP)/lef/$(macros_ela_slice).lef
picture_defs_ela_top   = build/ela_slice/6_final.def
picture_inputs         = flow/picture.py flow/png_palette.py $$(picture_lefs_$$*) $$(picture_defs_$$*)

picture_rule = $(GDS_RUN) flow/picture.py -rd layout_def=$(2) -rd lef_files="$(picture_lefs_$(1))" \
	    -rd block_defs="$(picture_defs_$(1))" -rd image=build/$(1)/picture.png \
	    > build/$(1)/logs/picture.log 2>&1 || { tail -20 build/$(1)/logs/picture.log; exit 1; }; \
	python3 flow/png_palette.py build/$(1)/picture.png $(3)

runs/%_place.png: build/%/3_place.def $(picture_inputs)
	$(call picture_rule,$*,$<,$@)

runs/%_final.png: build/%/6_final.def $(picture_inputs)
	$(call picture_rule,$*,$<,$@)
