# ---------------------------------------------------------------
# margin.mk  Global-route margin study of the slice
# ---------------------------------------------------------------

.PHONY: grt-margin

# make grt-margin [MARGIN_VARIANTS="name ..."] runs the variants of
# flow/ela_slice/margin_variants.txt (all by default); the speed grade record, section 6.
MARGIN_VARIANTS ?=

grt-margin: build/ela_slice/synth.v
	@mkdir -p build/margin
	tools/grt_margin.sh flow/ela_slice/margin_variants.txt $(MARGIN_VARIANTS)
