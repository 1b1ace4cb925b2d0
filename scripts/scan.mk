# ---------------------------------------------------------------
# scan.mk  Scan shift simulation of a level's netlist
# ---------------------------------------------------------------

.PHONY: scan-shift scan-shift-bad

# Netlists
# DFT_NETLIST is the level's netlist and DFT_SLICE_NETLIST the slice's inside the top. Both
# default to a netlist written from a stage's DEF; a routed netlist can be given instead.
DFT_STAGE         ?= 3_place
DFT_NETLIST       ?= build/dft/$(LEVEL)/$(DFT_STAGE).v
DFT_SLICE_NETLIST ?= build/dft/ela_slice/$(DFT_STAGE).v
DFT_THREADS       ?= 2
DFT_OUT           ?= build/dft/$(LEVEL)

KIT_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
dft_folder = $(patsubst %/,%,$(dir $(1)))

# Chain record of a build folder
chain_record = build/$(1)/logs/3_place.log

# Netlists and chain records from the layout
# The layout is taken as it stands. A stage's DEF is no prerequisite, so that a simulation never
# starts the layout flow; the netlist is written again whenever the DEF is newer. Chains are
# stitched at placement, so the placement log holds the chain list of every later stage, and a
# copy of its chain lines is kept beside each netlist.
build/dft/%.v: FORCE
	@test -f build/$*.def || { echo "no layout build/$*.def"; exit 1; }
	@mkdir -p $(@D)
	@if [ ! -f $@ ] || [ ! -f build/dft/$*.chains ] || [ build/$*.def -nt $@ ] || [ scripts/scan_shift.tcl -nt $@ ]; then \
	    echo "netlist $@ from build/$*.def"; \
	    grep '^Chain ' $(call chain_record,$(call dft_folder,$*)) > build/dft/$*.chains; \
	    LEVEL=$(call level_of,$(call dft_folder,$*)) BUILD=build/$(call dft_folder,$*) DEF=build/$*.def NETLIST=$@.new \
	        $(VIEW_RUN) scripts/scan_shift.tcl > build/dft/$*.log 2>&1 \
	        || { tail -20 build/dft/$*.log; exit 1; }; \
	    mv $@.new $@; \
	fi

build/dft/%.chains: build/dft/%.v ;

# The top's bits 0 to 15 run through the slices, four chains to a slice.
DFT_CHAINS       ?= $(basename $(DFT_NETLIST)).chains
DFT_SLICE_CHAINS ?= $(basename $(DFT_SLICE_NETLIST)).chains

scan_chains_ela_slice   = $(DFT_CHAINS)
scan_chains_ela_top     = $(DFT_CHAINS) $(DFT_SLICE_CHAINS)@0,4,8,12
scan_netlists_ela_slice = $(DFT_NETLIST)
scan_netlists_ela_top   = $(DFT_NETLIST) $(DFT_SLICE_NETLIST)
scan_macros_ela_slice   = RM_IHPSG13_1P_512x64_c2_bm_bist
scan_macros_ela_top     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Flush run: $(1) work folder, $(2) netlists
scan_shift_run = $(PIN) python3 scripts/scan_shift.py --top $(LEVEL) --work $(1) --threads $(DFT_THREADS) \
	    $(foreach netlist,$(2),--netlist $(netlist)) \
	    $(foreach record,$(scan_chains_$(LEVEL)),--chains $(record)) \
	    --cell-lib $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(foreach macro,$(scan_macros_$(LEVEL)),--macro-lib $(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

scan-shift: $(scan_netlists_$(LEVEL))
	@mkdir -p $(DFT_OUT)
	$(call scan_shift_run,$(DFT_OUT)/scan_shift,$^) | tee $(DFT_OUT)/scan_shift.rpt; \
	    exit $${PIPESTATUS[0]}

# The flush must fail on a netlist with one chain link cut.
scan-shift-bad: $(scan_netlists_$(LEVEL))
	@mkdir -p $(DFT_OUT)/bad
	python3 tests/cases/scan_cut_link.py $(DFT_NETLIST) $(DFT_OUT)/bad/cut_link.v \
	    > $(DFT_OUT)/bad/cut_link.log
	@cat $(DFT_OUT)/bad/cut_link.log
	@if $(call scan_shift_run,$(DFT_OUT)/bad/scan_shift,$(DFT_OUT)/bad/cut_link.v \
	        $(filter-out $(DFT_NETLIST),$^)) > $(DFT_OUT)/bad/scan_shift.rpt; then \
	    cat $(DFT_OUT)/bad/scan_shift.rpt; echo "scan shift passed a cut chain"; exit 1; \
	fi
	@grep -E 'FAIL|^scan shift' $(DFT_OUT)/bad/scan_shift.rpt
	@test "$$(grep -c 'FAIL' $(DFT_OUT)/bad/scan_shift.rpt)" = 1 \
	    && grep -q 'FAIL  pattern lost' $(DFT_OUT)/bad/scan_shift.rpt \
	    || { echo "scan shift failed for another reason than the cut chain"; exit 1; }
	@echo "scan shift caught the cut chain"
