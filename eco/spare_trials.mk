# ---------------------------------------------------------------
# spare_trials.mk  Metal-only trials on the spare cells
# ---------------------------------------------------------------

.PHONY: spare-trials spare-trial-bad

# Trials
# Each trial is a change of one level's RTL, built on that level's routed layout with its spare
# cells alone, in build/LEVEL_spare_trial. The level's own folder is only read: its routed
# files enter a trial's digest by their hashes and are never a prerequisite, so that no stage
# rule of the flow is asked to bring a base up to date for a trial.
spare_trials = build/ela_slice_spare_trial build/ela_top_spare_trial

spare_trial_change = eco/spare_trial_$(patsubst ela_%,%,$(1))
spare_trial_base   = build/$(1)/6_final.odb $(views_$(1)) $(filter build/%,$(gds_cells_$(1)))

spare-trials: $(foreach trial,$(spare_trials),$(trial)/synth.v $(trial)/final.gds $(trial)/reports/new_paths.rpt)

# As refresh_digest, with files hashed that are not prerequisites. A missing one fails.
define refresh_trial_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(filter-out FORCE,$^) && echo "threads $(THREADS)"; } > $@.new \
	    || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Patched copies
# The whole RTL is copied, and the design list of the trial names the copies.
$(spare_trials:%=%/sources.digest): build/%_spare_trial/sources.digest: FORCE $$(call spare_trial_change,$$*).patch \
        $(wildcard rtl/*.sv)
	$(call refresh_digest)

$(spare_trials:%=%/sources.done): build/%_spare_trial/sources.done: build/%_spare_trial/sources.digest
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp rtl/*.sv $(@D)/rtl/
	cd $(@D) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(call spare_trial_change,$*).patch
	touch $@

# Synthesis of the patched RTL
# Sign-off compares the trial's netlist with this one. The layout takes nothing from it.
$(spare_trials:%=%/1_synth.digest): build/%_spare_trial/1_synth.digest: FORCE build/%_spare_trial/sources.done \
        $$(call spare_trial_change,$$*).patch $(wildcard rtl/*.sv) designs/%_spare_trial.json \
        constraints/%_func.sdc constraints/%_ports.sdc tools/synth.tcl tools/tools.mk
	$(call refresh_digest)

$(spare_trials:%=%/synth.v): build/%_spare_trial/synth.v: build/%_spare_trial/1_synth.digest
	@mkdir -p $(@D)/reports $(@D)/logs
	printf '%s\n' $(call rtl_files,$*_spare_trial) > $(@D)/reports/synth_files.txt
	SYNTH_TOP=$* SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILE_LIST=$(@D)/reports/synth_files.txt SYNTH_SDC=constraints/$*_func.sdc SYNTH_BLACKBOX="$(blackbox_$*)" \
	SYNTH_LIBS="$(SLOW_LIB) $(foreach macro,$(macros_$*),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(macros_$*),$(SRAM_VIEWS)/lef/$(macro).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    $(SYNTH_RUN) > $(@D)/logs/1_synth.log 2>&1 || { tail -20 $(@D)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/logs/1_synth.log || true

# Spare cells joined and their nets routed again
$(spare_trials:%=%/5_eco.digest): build/%_spare_trial/5_eco.digest: FORCE eco/metal_eco.tcl \
        $$(call spare_trial_change,$$*).tcl $(flow_common) flow/%/setup.tcl constraints/%_func.sdc constraints/%_ports.sdc
	$(call refresh_trial_digest,$(call spare_trial_base,$*))

$(spare_trials:%=%/5_eco.odb): build/%_spare_trial/5_eco.odb: build/%_spare_trial/5_eco.digest
	@mkdir -p $(@D)/logs $(@D)/reports
	LEVEL=$* BUILD=$(@D) ECO_START=build/$*/6_final.odb ECO_CHANGE=$(call spare_trial_change,$*).tcl \
	    $(PNR_RUN) -log $(@D)/logs/5_eco.log eco/metal_eco.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/logs/5_eco.log; exit 1; }

# Checks, extraction, netlist and GDS
# The flow's final stage runs on the trial's folder, and the GDS is merged as the level's is.
$(spare_trials:%=%/6_final.odb): build/%_spare_trial/6_final.odb: build/%_spare_trial/5_eco.odb flow/final.tcl
	LEVEL=$* BUILD=$(@D) $(PNR_RUN) -log $(@D)/logs/6_final.log flow/final.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/logs/6_final.log; exit 1; }

$(spare_trials:%=%/final.gds): build/%_spare_trial/final.gds: build/%_spare_trial/6_final.odb flow/gds.py
	$(GDS_RUN) flow/gds.py -rd layout_def=$(@D)/final.def -rd out_gds=$@ -rd top_name=$* -rd layer_map=$(IHP)/sg13g2.map \
	    -rd lef_files="$(gds_lefs_$*)" -rd gds_files="$(gds_cells_$*)" > $(@D)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(@D)/logs/7_gds.log; rm -f $@; exit 1; }

# Worst setup and hold through the spares used, on the final stage's corner parasitics
$(spare_trials:%=%/reports/new_paths.rpt): build/%_spare_trial/reports/new_paths.rpt: build/%_spare_trial/6_final.odb \
        eco/new_paths.tcl
	LEVEL=$* BUILD=build/$*_spare_trial $(PNR_RUN) -log build/$*_spare_trial/logs/new_paths.log eco/new_paths.tcl \
	    > /dev/null 2>&1 || { tail -20 build/$*_spare_trial/logs/new_paths.log; exit 1; }

# Bad case
# The stage must fail on a change that moves a start cell, here one fill cell of the slice.
spare_trial_bad = build/ela_slice_spare_trial/bad

spare-trial-bad:
	@mkdir -p $(spare_trial_bad)
	@if LEVEL=ela_slice BUILD=$(spare_trial_bad) ECO_START=build/ela_slice/6_final.odb ECO_CHANGE=eco/spare_trial_bad.tcl \
	        $(PNR_RUN) -log $(spare_trial_bad)/5_eco.log eco/metal_eco.tcl > /dev/null 2>&1; then \
	    echo "the ECO stage passed a moved cell"; exit 1; \
	fi
	@grep -q "start cells changed, so the change is not metal only" $(spare_trial_bad)/5_eco.log \
	    || { echo "the ECO stage failed for another reason"; tail -5 $(spare_trial_bad)/5_eco.log; exit 1; }
	@grep -h -o "Spare ECO: start cell changed .*" $(spare_trial_bad)/5_eco.log
	@echo "the ECO stage caught the moved cell"
