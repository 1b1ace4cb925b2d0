# ---------------------------------------------------------------
# margin.mk  Slice global-route margin check
# ---------------------------------------------------------------

.PHONY: grt-margin

# The three routes share the build's CPUS unless MARGIN_CPUS gives a set to each.
MARGIN_CPUS ?= $(CPUS) $(CPUS) $(CPUS)

grt-margin: build/ela_slice/synth.v
	@mkdir -p build/margin
	MARGIN_CPUS="$(MARGIN_CPUS)" tools/grt_margin.sh
