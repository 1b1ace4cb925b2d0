# ---------------------------------------------------------------
# equiv.mk    Equivalence of a level's netlist to its RTL
# ---------------------------------------------------------------

.PHONY: equiv equiv-bad

EQ_THREADS ?= 4
EQ_WALL    ?= 1200
EQ_CPUS    ?= $(CPUS)

# Netlist
# NETLIST names a Verilog netlist to check. Without it the newest DEF of the stages below is
# written to Verilog, or the DEF of EQ_STAGE where that is set. The layout is taken as it stands
# and no stage is a prerequisite, so that a check never starts the layout flow.
EQ_STAGES = 6_final 5_route 4_cts 3_place
eq_defs   = $(if $(EQ_STAGE),build/$(1)/$(EQ_STAGE).def,$(foreach stage,$(EQ_STAGES),build/$(1)/$(stage).def))

# Per level
# Registers that reset to 1 are held inverted in reset-to-0 flops. The control rule finds no
# partner for them among free registers, and pairing them needs plain controls, which the test
# bypass mux in front of every synchronized reset is not. Both levels therefore run without the
# control rule, and glitches on clocks and resets, and the top's clock crossings, go unchecked.
eq_clocks_ela_slice       = clk
eq_clocks_ela_top         = clk dbg_clk
eq_control_rule_ela_slice = off
eq_control_rule_ela_top   = off
eq_constants              = scan_en=0
eq_removed                = scan_out
eq_libraries              = $(SLOW_LIB) $(foreach macro,$(macros_$(1)),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# Module name of a level
eq_top = $(or $(eq_top_$(1)),$(1))

# Netlist from the layout: $(1) level, $(2) Verilog file
define eq_netlist
	@def="$$(ls -t $(call eq_defs,$(1)) 2>/dev/null | head -1)"; \
	test -n "$$def" || { echo "no layout of $(1) among $(call eq_defs,$(1))"; exit 1; }; \
	echo "netlist $(2) from $$def"; \
	LEVEL=$(call eq_top,$(1)) BUILD=build/$(1) DEF=$$def NETLIST=$(2) \
	    $(VIEW_RUN) scripts/scan_shift.tcl > $(dir $(2))netlist.log 2>&1 \
	    || { tail -20 $(dir $(2))netlist.log; exit 1; }
endef

# Reference, job and proof: $(1) level, $(2) work folder, $(3) netlist
# eqcheck refuses paths through the build link, so it runs in the real folder.
define eq_prove
	@rm -rf $(2)/in/stages $(2)/report.json
	$(PIN) gatesyn ref --top $(call eq_top,$(1)) --threads $(EQ_THREADS) \
	    $(foreach library,$(call eq_libraries,$(1)),--lib $(library)) \
	    $(foreach box,$(blackbox_$(1)),--blackbox $(box)) \
	    $(foreach port,$(eq_removed),--remove-port $(port)) \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(call rtl_files,$(1)) > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; exit 1; }
	python3 tools/eqcheck.py netlist $(3) $(2)/in/net.v --drop $(eq_removed)
	@if [ -d build/$(1)/stages ]; then cp -r build/$(1)/stages $(2)/in/stages; \
	    else echo "no synthesis stages in build/$(1)/stages, so the proof runs without hints"; fi
	python3 tools/eqcheck.py job --template tools/eqcheck.yaml --work $(2) --top $(call eq_top,$(1)) \
	    --reference $(2)/in/ref.v --netlist $(2)/in/net.v --lib $(call eq_libraries,$(1)) \
	    --clock $(eq_clocks_$(1)) --constant $(eq_constants) --control-rule $(eq_control_rule_$(1)) \
	    $(if $(wildcard build/$(1)/stages),--hints $(2)/in/stages) --threads $(EQ_THREADS) --wall $(EQ_WALL)
	(cd $$(readlink -f $(2)) && timeout $$(( $(EQ_WALL) + 300 )) taskset -c $(EQ_CPUS) \
	    eqcheck --config job.yaml > run.log 2>&1); echo $$? > $(2)/exit
	@python3 tools/eqcheck.py result $(2)/report.json | tee $(2)/equiv.rpt
endef

build/eq/%/in:
	@mkdir -p $@

# The proof passes on exit 0 alone, since a real fault can end as no answer (2) or a timeout.
equiv: | build/eq/$(LEVEL)/in
	$(if $(NETLIST),@cp $(NETLIST) build/eq/$(LEVEL)/in/net_full.v,$(call eq_netlist,$(LEVEL),build/eq/$(LEVEL)/in/net_full.v))
	$(call eq_prove,$(LEVEL),build/eq/$(LEVEL),build/eq/$(LEVEL)/in/net_full.v)
	@status=$$(cat build/eq/$(LEVEL)/exit); \
	if [ "$$status" = 0 ]; then echo "equiv $(LEVEL): equivalent"; \
	else echo "equiv $(LEVEL): failed with exit $$status"; grep -h Verdict build/eq/$(LEVEL)/run.log; exit 1; fi

# The check must fail on the slice with one gate turned to another function.
equiv-bad: | build/eq/ela_slice_bad/in
	$(call eq_netlist,ela_slice,build/eq/ela_slice_bad/in/net_full.v)
	python3 tests/cases/flip_gate.py build/eq/ela_slice_bad/in/net_full.v build/eq/ela_slice_bad/in/net_flipped.v \
	    | tee build/eq/ela_slice_bad/flip.log
	$(call eq_prove,ela_slice,build/eq/ela_slice_bad,build/eq/ela_slice_bad/in/net_flipped.v)
	@status=$$(cat build/eq/ela_slice_bad/exit); \
	if [ "$$status" = 0 ]; then echo "equivalence passed a flipped gate"; exit 1; fi; \
	if [ "$$status" != 1 ]; then echo "equivalence ended with exit $$status, not on a difference"; exit 1; fi; \
	echo "equivalence caught the flipped gate"
