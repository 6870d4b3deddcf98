# Layout tool invocation

PNR_THREADS := 8
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_VERSION = $(shell $(PNR) --version 2>/dev/null | head -1)
