# ---------------------------------------------------------------
# margin.mk  Slice global-route margin check
# ---------------------------------------------------------------

.PHONY: grt-margin

grt-margin: build/ela_slice/synth.v
	@mkdir -p build/margin
	tools/grt_margin.sh
