# Layout tool invocation

PNR_THREADS := 8
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_VERSION = $(shell $(PNR) --version 2>/dev/null | head -1)

# Write the delays of a final layout at one corner
# $(1) final folder, $(2) corner, $(3) SDF file, $(4) work folder
timed_sdf = SDF_FINAL=$(1) SDF_CORNER=$(2) SDF_FILE=$(3) SDF_THREADS=$(TIMED_THREADS) BUILD_DIR=$(4) \
	$(PNR) -exit -no_splash -threads $(TIMED_THREADS) flow/sdf.tcl
