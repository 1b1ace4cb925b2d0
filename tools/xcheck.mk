# ---------------------------------------------------------------
# xcheck.mk  Four-state reset check of a level's netlist
# ---------------------------------------------------------------

.PHONY: xcheck xcheck-bad

# Netlists as for the scan shift run (scripts/scan.mk writes them from the layout)
DFT_STAGE         ?= 3_place
DFT_NETLIST       ?= build/dft/$(LEVEL)/$(DFT_STAGE).v
DFT_SLICE_NETLIST ?= build/dft/ela_slice/$(DFT_STAGE).v
DFT_THREADS       ?= 2
DFT_OUT           ?= build/dft/$(LEVEL)

# Kit models
XCHECK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
xcheck_models = $(XCHECK_CELLS)/sg13g2_udp.v $(XCHECK_CELLS)/sg13g2_stdcell.v \
	$(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach macro,$(1),$(XCHECK_SRAM)/$(macro).v)

# Per level
xcheck_clocks_ela_slice   = clk:7.5
xcheck_clocks_ela_top     = clk:7.5 dbg_clk:13.333
xcheck_outputs_ela_slice  = ring_out_valid match wptr cap_idle rd_valid
xcheck_outputs_ela_top    = dbg_in_ready dbg_out_valid xtrig_out
xcheck_chains_ela_top     = $(basename $(DFT_NETLIST)).chains $(basename $(DFT_SLICE_NETLIST)).chains@0,4,8,12
xcheck_netlists_ela_slice = $(DFT_NETLIST)
xcheck_netlists_ela_top   = $(DFT_NETLIST) $(DFT_SLICE_NETLIST)
xcheck_macros_ela_slice   = RM_IHPSG13_1P_512x64_c2_bm_bist
xcheck_macros_ela_top     = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
xcheck_cut_ela_slice      = wptr[0]
xcheck_cut_ela_top        = dbg_out_valid

# Nets inside the netlist that must be known after reset, as the outputs must (XCHECK_NETS), and
# the net whose flop the bad case cuts (XCHECK_CUT, the level's control output unless given).
# The slice's SRAM controls have no reset of their own and are made known by their gate, which
# opens in reset.
xcheck_nets_ela_slice = u_line_store.u_mem0.enable_q u_line_store.u_mem1.enable_q u_line_store.u_mem2.enable_q \
                        u_line_store.u_mem3.enable_q
xcheck_nets_ela_top   = u_regs.triggered
XCHECK_NETS ?= $(xcheck_nets_$(LEVEL))
XCHECK_CUT  ?= $(xcheck_cut_$(LEVEL))

# Run: $(1) work folder, $(2) netlists
xcheck_run = $(PIN) python3 tools/xcheck.py --top $(LEVEL) --work $(1) --threads $(DFT_THREADS) \
	    $(foreach netlist,$(2),--netlist $(netlist)) \
	    $(foreach model,$(call xcheck_models,$(xcheck_macros_$(LEVEL))),--model $(model)) \
	    $(foreach clock,$(xcheck_clocks_$(LEVEL)),--clock $(clock)) \
	    $(foreach record,$(xcheck_chains_$(LEVEL)),--chains $(record)) --outputs "$(xcheck_outputs_$(LEVEL))" \
	    $(if $(XCHECK_NETS),--nets "$(XCHECK_NETS)")

xcheck: $(xcheck_netlists_$(LEVEL))
	@mkdir -p $(DFT_OUT)
	$(call xcheck_run,$(DFT_OUT)/xcheck,$^) | tee $(DFT_OUT)/xcheck.rpt; exit $${PIPESTATUS[0]}

# The check must fail on a netlist in which one control flop's reset is cut.
xcheck-bad: $(xcheck_netlists_$(LEVEL))
	@mkdir -p $(DFT_OUT)/bad
	python3 tests/cases/xcheck_cut_reset.py $(DFT_NETLIST) $(DFT_OUT)/bad/cut_reset.v \
	    '$(XCHECK_CUT)' > $(DFT_OUT)/bad/cut_reset.log
	@cat $(DFT_OUT)/bad/cut_reset.log
	@if $(call xcheck_run,$(DFT_OUT)/bad/xcheck,$(DFT_OUT)/bad/cut_reset.v \
	        $(filter-out $(DFT_NETLIST),$^)) > $(DFT_OUT)/bad/xcheck.rpt; then \
	    cat $(DFT_OUT)/bad/xcheck.rpt; echo "xcheck passed a cut reset"; exit 1; \
	fi
	@grep -E 'FAIL|^xcheck' $(DFT_OUT)/bad/xcheck.rpt
	@grep -q 'FAIL $(firstword $(subst [, ,$(XCHECK_CUT))) unknown' $(DFT_OUT)/bad/xcheck.rpt \
	    || { echo "xcheck failed for another reason than the cut reset"; exit 1; }
	@echo "xcheck caught the cut reset"
	$(if $(xcheck_gate_$(LEVEL)),$(call xcheck_gate_bad,$(xcheck_gate_$(LEVEL)),$^))

# The slice's check must also fail with one SRAM control gate enabled by its own register alone,
# which holds A_MEN unknown after reset.
xcheck_gate_ela_slice = u_line_store.u_mem0

define xcheck_gate_bad
	python3 tests/cases/xcheck_gate_no_reset.py $(DFT_NETLIST) $(DFT_OUT)/bad/gate_no_reset.v $(1) \
	    > $(DFT_OUT)/bad/gate_no_reset.log
	@cat $(DFT_OUT)/bad/gate_no_reset.log
	@if $(call xcheck_run,$(DFT_OUT)/bad/xcheck_gate,$(DFT_OUT)/bad/gate_no_reset.v \
	        $(filter-out $(DFT_NETLIST),$(2))) > $(DFT_OUT)/bad/xcheck_gate.rpt; then \
	    cat $(DFT_OUT)/bad/xcheck_gate.rpt; echo "xcheck passed a gate blind to reset"; exit 1; \
	fi
	@grep -E 'FAIL|^xcheck' $(DFT_OUT)/bad/xcheck_gate.rpt
	@grep -q 'FAIL $(1).enable_q unknown' $(DFT_OUT)/bad/xcheck_gate.rpt \
	    || { echo "xcheck failed for another reason than the gate blind to reset"; exit 1; }
	@echo "xcheck caught the gate blind to reset"
endef
