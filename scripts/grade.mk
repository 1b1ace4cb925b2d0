# ---------------------------------------------------------------
# grade.mk  Own bench runs on the RTL and routed netlists
# ---------------------------------------------------------------

.PHONY: bench-8ns bench-8ns-bad bench-ring bench-ring-bad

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

# ---------------------------------------------------------------
# Ring node bench of the slice
# ---------------------------------------------------------------

# The slice's ring pins, driven and checked directly. At the top's ports a served write's data
# word and a passing read's data word never show, because the ring master drops the former and
# the target slice replaces the latter.
BENCH_RING_OUT     = build/bench_ring
BENCH_RING_ENTRIES = +seed=1 +seed=2 +seed=3
BENCH_RING_BENCH   = ela_slice_ring_tb=tb/ela_slice_ring_tb.sv
BENCH_RING_BUILDS  = rtl= slice_routed=build/ela_slice/final.v

bench_ring_models = $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Run: $(1) work folder, $(2) builds, $(3) root of the sources
bench_ring_run = cd $(3) && $(PIN) python3 $(CURDIR)/scripts/bench_grade.py --design designs/ela_slice.json \
	--bench $(BENCH_RING_BENCH) --period 7.5 $(foreach entry,$(BENCH_RING_ENTRIES),--entry $(entry)) \
	$(foreach build,$(2),--build $(build)) $(foreach model,$(bench_ring_models),--model $(model)) \
	--sim '$(BENCH_SIM)' --held-low scan_en --held-low test_mode --work $(1) --jobs $(THREADS) \
	--timeout $(BENCH_8NS_TIMEOUT)

bench-ring:
	@mkdir -p $(BENCH_RING_OUT)
	$(call bench_ring_run,$(CURDIR)/$(BENCH_RING_OUT),$(BENCH_RING_BUILDS),.) | tee $(BENCH_RING_OUT)/bench_ring.rpt; \
	    exit $${PIPESTATUS[0]}

# Every run must fail, on a data word, with a copy of the RTL in which a served write's answer
# carries the register's value in place of the written data, and a read passing to a later slice
# takes this slice's value on the way.
bench_ring_bad = $(BENCH_RING_OUT)/bad
bench_ring_bad_logs = $(foreach entry,$(BENCH_RING_ENTRIES),$(bench_ring_bad)/rtl/$(patsubst +%,%,$(entry)).log)

bench-ring-bad:
	@rm -rf $(bench_ring_bad) && mkdir -p $(bench_ring_bad)/tree
	@cp -r rtl tb designs $(bench_ring_bad)/tree
	patch -d $(bench_ring_bad)/tree -p1 < tests/cases/ring_write_answer_read.patch
	@if ($(call bench_ring_run,$(CURDIR)/$(bench_ring_bad),rtl=,$(bench_ring_bad)/tree)) > $(bench_ring_bad)/bench_ring.rpt; then \
	    cat $(bench_ring_bad)/bench_ring.rpt; echo "ring bench passed a write answer carrying the register value"; exit 1; \
	fi
	@grep -E 'FAIL|^bench at' $(bench_ring_bad)/bench_ring.rpt
	@grep -h -m1 'CHECK FAILED' $(bench_ring_bad_logs)
	@test "$$(grep -c 'FAIL  BENCH FAIL' $(bench_ring_bad)/bench_ring.rpt)" = $(words $(BENCH_RING_ENTRIES)) \
	    || { echo "ring bench failed for another reason than the write answer"; exit 1; }
	@for log in $(bench_ring_bad_logs); do \
	    grep -q 'CHECK FAILED.* second word ' $$log || { echo "no data word judged wrong in $$log"; exit 1; }; \
	done
	@echo "ring bench caught the write answer carrying the register value"
