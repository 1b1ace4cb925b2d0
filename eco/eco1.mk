# ---------------------------------------------------------------
# eco1.mk  Functional ECO 1 on the routed top
# ---------------------------------------------------------------

.PHONY: eco1-sources eco1-synth eco1 eco1-equiv-bad

ECO1       = build/ela_top_eco1
ECO1_START = build/ela_top

# Patched copies
# The frozen RTL and testbench are copied and patched under the ECO's folder, and the ECO's
# design description names those copies.
eco1-sources: $(ECO1)/sources.done

$(ECO1)/sources.digest: FORCE eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	$(call refresh_digest)

$(ECO1)/sources.done: $(ECO1)/sources.digest
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)/rtl $(ECO1)/tb
	cp rtl/*.sv $(ECO1)/rtl/
	cp tb/*.sv $(ECO1)/tb/
	cd $(ECO1) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/eco1_rtl.patch
	if [ -f eco/eco1_tb.patch ]; then cd $(ECO1) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/eco1_tb.patch; fi
	touch $@

# Synthesis of the patched RTL
# Sign-off compares the ECO's netlist with this one, and the equivalence proof takes its stages
# as hints. The layout takes nothing from it.
eco1-synth: $(ECO1)/synth.v

$(ECO1)/1_synth.digest: FORCE $(ECO1)/sources.done eco/eco1_rtl.patch $(wildcard rtl/*.sv) designs/ela_top_eco1.json \
        constraints/ela_top_func.sdc constraints/ela_top_ports.sdc tools/synth.tcl tools/tools.mk
	$(call refresh_digest)

$(ECO1)/synth.v: $(ECO1)/1_synth.digest
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	printf '%s\n' $(call rtl_files,ela_top_eco1) > $(ECO1)/reports/synth_files.txt
	SYNTH_TOP=ela_top SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO1)/reports SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FILE_LIST=$(ECO1)/reports/synth_files.txt SYNTH_SDC=constraints/ela_top_func.sdc SYNTH_BLACKBOX="$(blackbox_ela_top)" \
	SYNTH_LIBS="$(SLOW_LIB) $(foreach macro,$(macros_ela_top),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(macros_ela_top),$(SRAM_VIEWS)/lef/$(macro).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    $(SYNTH_RUN) > $(ECO1)/logs/1_synth.log 2>&1 || { tail -20 $(ECO1)/logs/1_synth.log; exit 1; }

# Layout ECO
# The script edits the routed database of the frozen top and routes the nets it touched; the
# flow's final stage then checks, extracts and writes the netlist and DEF, and the GDS is
# merged as the frozen top's is. make eco1 also makes the patched copies and their synthesis,
# which the ECO's sign-off reads.
eco1: $(ECO1)/sources.done $(ECO1)/synth.v $(ECO1)/final.gds

$(ECO1)/5_eco.digest: FORCE eco/eco1.tcl $(flow_common) flow/ela_top/setup.tcl constraints/ela_top_func.sdc \
        constraints/ela_top_ports.sdc $(views_ela_top)
	$(call refresh_routed_digest,$(ECO1_START)/6_final.odb $(ECO1_START)/logs/3_place.log)

$(ECO1)/5_eco.odb: $(ECO1)/5_eco.digest
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	LEVEL=ela_top BUILD=$(ECO1) ECO_START=$(ECO1_START)/6_final.odb ECO_START_CHAINS=$(ECO1_START)/logs/3_place.log \
	    $(PNR_RUN) -log $(ECO1)/logs/5_eco.log eco/eco1.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO1)/logs/5_eco.log; exit 1; }

$(ECO1)/6_final.odb: $(ECO1)/5_eco.odb flow/final.tcl
	LEVEL=ela_top BUILD=$(ECO1) $(PNR_RUN) -log $(ECO1)/logs/6_final.log flow/final.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO1)/logs/6_final.log; exit 1; }

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef $(ECO1)/final_slow.spef $(ECO1)/final_fast.spef: $(ECO1)/6_final.odb ;

$(ECO1)/final.gds: $(ECO1)/final.def flow/gds.py $(gds_cells_ela_top) $(gds_lefs_ela_top)
	$(GDS_RUN) flow/gds.py -rd layout_def=$< -rd out_gds=$@ -rd top_name=ela_top -rd layer_map=$(IHP)/sg13g2.map \
	    -rd lef_files="$(gds_lefs_ela_top)" -rd gds_files="$(gds_cells_ela_top)" > $(ECO1)/logs/7_gds.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/7_gds.log; rm -f $@; exit 1; }

# Equivalence
# The ECO's folder is checked as a level of its own: the patched RTL against the netlist of its
# final DEF, with the frozen top's memories and black box (make equiv LEVEL=ela_top_eco1).
macros_ela_top_eco1   = $(macros_ela_top)
blackbox_ela_top_eco1 = $(blackbox_ela_top)

# The proof must fail on the ECO's netlist with its read OR turned into an AND.
eco1-equiv-bad: | build/eq/ela_top_eco1_bad/in
	@test -f build/eq/ela_top_eco1/in/net_full.v || { echo "no netlist of the ECO: run make equiv LEVEL=ela_top_eco1"; exit 1; }
	python3 tests/cases/eco1_wrong_gate.py build/eq/ela_top_eco1/in/net_full.v build/eq/ela_top_eco1_bad/in/net_wrong.v
	$(call eq_prove,ela_top_eco1,build/eq/ela_top_eco1_bad,build/eq/ela_top_eco1_bad/in/net_wrong.v)
	@status=$$(cat build/eq/ela_top_eco1_bad/exit); \
	if [ "$$status" = 0 ]; then echo "equivalence passed the ECO's netlist with a wrong gate"; exit 1; fi; \
	if [ "$$status" != 1 ]; then echo "equivalence ended with exit $$status, not on a difference"; exit 1; fi; \
	echo "equivalence caught the wrong gate of the ECO"

# Pictures
# The whole top as the frozen top's picture draws it, and the window round the ECO's cells
# with the wires of the nets routed again.
picture_lefs_ela_top_eco1 = $(picture_lefs_ela_top)
picture_defs_ela_top_eco1 = $(picture_defs_ela_top)

runs/ela_top_eco1_cells.png: $(ECO1)/6_final.def eco/eco1_picture.py flow/layout_drawing.py flow/png_palette.py $(picture_lefs_ela_top)
	$(GDS_RUN) eco/eco1_picture.py -rd layout_def=$< -rd lef_files="$(picture_lefs_ela_top)" \
	    -rd changes=$(ECO1)/eco1_changes.txt -rd image=$(ECO1)/cells.png > $(ECO1)/logs/cells_picture.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/cells_picture.log; exit 1; }
	python3 flow/png_palette.py $(ECO1)/cells.png $@
