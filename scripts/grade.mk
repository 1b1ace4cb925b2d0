# ---------------------------------------------------------------
# grade.mk  Bench runs at the 125 MHz grade
# ---------------------------------------------------------------

.PHONY: bench-8ns bench-8ns-bad

BENCH_8NS_PERIOD   = 8.0
BENCH_8NS_TESTS    = workload resets ring random
BENCH_8NS_OUT      = build/bench_8ns
BENCH_8NS_TIMEOUT ?= 300

# Kit models
bench_8ns_models = $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# Builds
# The RTL, the RTL top with the slice's routed netlist in its four places, and the top's routed
# netlist with the slice's inside. The netlists are taken as they stand, so that a bench run never
# starts the layout flow.
bench_8ns_builds = rtl= slice_routed=build/ela_slice/final.v top_routed=build/ela_top/final.v:build/ela_slice/final.v

# Run: $(1) work folder, $(2) builds
bench_8ns_run = $(PIN) python3 scripts/bench_grade.py --design designs/ela_top.json --period $(BENCH_8NS_PERIOD) \
	$(foreach test,$(BENCH_8NS_TESTS),--test $(test)) $(foreach build,$(2),--build $(build)) \
	$(foreach model,$(bench_8ns_models),--model $(model)) --sim '$(BENCH_SIM)' \
	--held-low scan_en --held-low test_mode --work $(1) --jobs $(THREADS) --timeout $(BENCH_8NS_TIMEOUT)

bench-8ns:
	@mkdir -p $(BENCH_8NS_OUT)
	$(call bench_8ns_run,$(BENCH_8NS_OUT),$(bench_8ns_builds)) | tee $(BENCH_8NS_OUT)/bench_8ns.rpt; \
	    exit $${PIPESTATUS[0]}

# Every run must fail on the top's netlist with the output buffer of one response data bit turned
# into an inverter.
bench_8ns_bad = $(BENCH_8NS_OUT)/bad

bench-8ns-bad:
	@mkdir -p $(bench_8ns_bad)
	sed -E 's/sg13g2_buf_([0-9]+) (\S+) \(\.X\(dbg_out_data\[5\]\)/sg13g2_inv_\1 \2 (.Y(dbg_out_data[5])/' \
	    build/ela_top/final.v > $(bench_8ns_bad)/top_inverted.v
	@diff build/ela_top/final.v $(bench_8ns_bad)/top_inverted.v | grep '^[<>]' \
	    | tee $(bench_8ns_bad)/top_inverted.diff
	@test "$$(grep -c '^>' $(bench_8ns_bad)/top_inverted.diff)" = 1 \
	    || { echo "the bad case changed no cell, or more than one"; exit 1; }
	@if $(call bench_8ns_run,$(bench_8ns_bad),top_inverted=$(bench_8ns_bad)/top_inverted.v:build/ela_slice/final.v) \
	        > $(bench_8ns_bad)/bench_8ns.rpt; then \
	    cat $(bench_8ns_bad)/bench_8ns.rpt; echo "bench at $(BENCH_8NS_PERIOD) ns passed an inverted output bit"; exit 1; \
	fi
	@grep -E 'FAIL|^bench at' $(bench_8ns_bad)/bench_8ns.rpt
	@grep -h -m1 'CHECK FAILED' $(bench_8ns_bad)/top_inverted/*.log
	@test "$$(grep -c 'FAIL  BENCH FAIL' $(bench_8ns_bad)/bench_8ns.rpt)" = $(words $(BENCH_8NS_TESTS)) \
	    || { echo "bench at $(BENCH_8NS_PERIOD) ns failed for another reason than the inverted bit"; exit 1; }
	@echo "bench at $(BENCH_8NS_PERIOD) ns caught the inverted output bit"
