# ---------------------------------------------------------------
# tools.mk  Tool commands for the make flow
# ---------------------------------------------------------------

# Thread budget
# Eight threads on cores 0 to 7, as the committed runs and CI take them. The router's results
# depend on the thread count.
THREADS ?= 8
CPUS    ?= 0-7
PIN      = taskset -c $(CPUS)

# Kit views, as the flow platform and sign-off hold them
IHP        = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF   = $(IHP)/lef/sg13g2_tech.lef
CELL_LEF   = $(IHP)/lef/sg13g2_stdcell.lef
SLOW_LIB   = $(IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VIEWS = $(IHP)

# Synthesis
# The kit platform bars sg13g2_lgcp_1, sg13g2_sighold, sg13g2_slgcp_1 and sg13g2_dfrbp_2. The RTL
# places sg13g2_slgcp_1 itself, so synth.tcl frees it again. Scan flops are barred because the
# layout flow swaps them in.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*
SYNTH_EFFORT  ?= medium
SYNTH_RUN      = SYNTH_STAGES=$(@D)/stages $(PIN) gatesyn tools/synth.tcl
# The synthesis log's summary line: cells, area and the estimated slack
SYNTH_SUMMARY  = grep -h -E 'FLOW-040'

# Place and route
# The hooks give the router's own commands that the flow calls (per-net layers).
PNR_RUN      = $(PIN) laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Pictures and views that the router cannot write
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -no_splash -exit

# GDS merge of the routed DEF with the cell and macro layouts
GDS_RUN = $(PIN) klayout -zz -r

# Bench runs of netlists
# Four states from unknown, the kit's cell models without their specify blocks, and the macros in
# their functional form. The bench runner fills in the file list, the bench top and its plusargs.
BENCH_SIM = poppy sim -f {files} --top {top} -nospecify +define+FUNCTIONAL --threads 1 --build-threads 1 --seed 1 \
	{plusargs}

# Early sign-off
SIGNOFF = signoff
