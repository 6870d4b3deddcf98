# Release 1.4.1: a metal-only ECO on release 1.4's final layout

ECO2 := $(BUILD)/pda_eco2
ECO2_PATCH := eco/release_1_4_1.patch
ECO2_DEFINITION := eco/release_1_4_1.tcl
ECO2_DESIGN := eco/pda_eco2.json
ECO2_SRC := $(ECO2)/src
ECO2_RTL := $(shell jq -r '.files[]' $(ECO2_DESIGN))
ECO2_NETLIST := $(ECO2)/synth/$(DESIGN_TOP).v
# Release 1.4's final layout, which the ECO changes in metal
ECO2_BASE := $(SPARES)/final/$(DESIGN_TOP).def
ECO2_SIGNOFF_LOG := $(BUILD)/signoff-pda_eco2.log

.PHONY: eco2-src eco2-synth

# Copy of the RTL, testbench, model and cases with release 1.1's patch and then release 1.4.1's
eco2-src: $(ECO2_SRC)/applied

$(ECO2)/src.sha256: stamp_always
	$(call renew_stamp,$(ECO_PATCH) $(ECO2_PATCH) $(shell find rtl tb model tests -type f | sort),copy of rtl tb model tests)

$(ECO2_SRC)/applied: $(ECO2)/src.sha256
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model tests $(ECO2_SRC)/
	@for patch in $(ECO_PATCH) $(ECO2_PATCH); do \
		patch -p1 -s -d $(ECO2_SRC) <$$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco2: $(ECO_PATCH) and $(ECO2_PATCH) applied to a copy in $(ECO2_SRC)"

$(ECO2_RTL): $(ECO2_SRC)/applied ;

# Synthesis of the doubly patched RTL, the reference from which the spare mapping is read
eco2-synth: $(ECO2_NETLIST)

$(ECO2)/synth/synth.sha256: stamp_always $(ECO2_SRC)/applied
	$(call renew_stamp,$(ECO2_RTL) $(ECO2_DESIGN) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SLOW_LIBS),LANES=$(LANES) $(shell $(SYNTH) --version))

$(ECO2_NETLIST): $(ECO2)/synth/synth.sha256
	@echo "synth: doubly patched $(DESIGN_TOP), log in $(ECO2)/synth/synth.log"
	@$(call synth_run,$(ECO2)/synth,$(ECO2_RTL)) >$(ECO2)/synth/synth.log 2>&1 || \
		{ tail -20 $(ECO2)/synth/synth.log; echo "synth: failed"; exit 1; }
	@tail -1 $(ECO2)/synth/synth.log
