# Tool names and the synthesis and equivalence rules

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
LEC ?= eqcheck

LANES ?= 2
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/pda/synth
NETLIST ?= $(SYNTH_DIR)/pda_top.v

# Design files, from the design description of the release or of an ECO
DESIGN_JSON ?= design.json
DESIGN_TOP := $(shell jq -r .top $(DESIGN_JSON))
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) constraints/common.sdc /opt/signoff/sdc.tcl

# Slow corner, cells first
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth lec stamp_always

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# Renew a stamp only when the checksums of its inputs change, so that stages follow content, not dates
# Each call writes its own temporary file, since two makes may check one stamp at once.
define renew_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stamp: $@ renewed"; fi
endef

stamp_always:

$(SYNTH_DIR)/synth.sha256: stamp_always lanes-guard
	$(call renew_stamp,$(RTL_FILES) $(DESIGN_JSON) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SLOW_LIBS),LANES=$(LANES) $(shell $(SYNTH) --version))

# Synthesis always reads the functional constraints in their sign-off form, whatever the layout asks of them.
# $(1) folder, $(2) RTL files
synth_run = env -u SCAN_EN_FREE $(SYNTH) tools/synth.tcl $(1) $(LANES) $(FUNC_SDC) $(2)

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/synth.sha256
	@echo "synth: $(DESIGN_TOP) with LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@$(call synth_run,$(SYNTH_DIR),$(RTL_FILES)) >$(SYNTH_DIR)/synth.log 2>&1 || \
		{ tail -20 $(SYNTH_DIR)/synth.log; echo "synth: failed"; exit 1; }
	@grep -h "\\[FLOW-04[06]\\]" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# Reference for the equivalence check
$(SYNTH_DIR)/ref.sha256: stamp_always lanes-guard
	$(call renew_stamp,$(RTL_FILES) $(DESIGN_JSON) tools/tools.mk $(SLOW_LIBS),LANES=$(LANES) $(shell $(SYNTH) --version))

$(SYNTH_DIR)/ref/$(DESIGN_TOP).v: $(SYNTH_DIR)/ref.sha256
	@mkdir -p $(@D)
	@echo "lec: writing the reference of $(DESIGN_TOP)"
	@$(SYNTH) ref --top $(DESIGN_TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(RTL_FILES) >$(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

# Equivalence of a netlist (NETLIST=...) with the RTL, guided by the stages of synthesis
lec: $(SYNTH_DIR)/lec/pass

$(SYNTH_DIR)/lec.sha256: stamp_always $(NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v $(SYNTH_DIR)/ref/$(DESIGN_TOP).v
	$(call renew_stamp,$(NETLIST) $(SYNTH_DIR)/ref/$(DESIGN_TOP).v $(SYNTH_DIR)/stages/* tools/lec.yaml.in tools/strip_ports.tcl tools/tools.mk,$(shell $(LEC) --version))

# The checker refuses paths through links and inputs beside its job, so it runs in the real folder on copies below it.
$(SYNTH_DIR)/lec/pass: $(SYNTH_DIR)/lec.sha256
	@mkdir -p $(@D)
	@rm -f $@
	@tclsh tools/strip_ports.tcl $(NETLIST) $(@D)/$(DESIGN_TOP).v scan_out
	@sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		tools/lec.yaml.in >$(SYNTH_DIR)/lec.yaml
	@echo "lec: proving $(NETLIST) against the RTL"
	@cd "$$(readlink -f $(SYNTH_DIR))" && start=$$(date +%s) && \
		{ $(LEC) --config lec.yaml >lec/run.log 2>&1; status=$$?; } && \
		grep -h "Verdict" lec/run.log; echo "lec: exit $$status after $$(( $$(date +%s) - start )) s"; \
		[ $$status -eq 0 ]
	@cp $< $@
