# Timed simulation of register writes cut by the AXI reset

# A final folder with the netlist, the DEF and both corners' parasitics, given by hand
TIMED_FINAL ?=
# A final folder from before the writes were decided at their response edge, on which the check must fail
TIMED_PREMEND ?= $(SPARES)/final
TIMED_CORNERS := slow fast
TIMED_THREADS := 4
# Wall-clock limit of one corner's simulation, in seconds
TIMED_WALL := 900
TIMED_TOP := tb_reset_cut

.PHONY: timed-cut timed-cut-fails

# Folder of the runs on a final folder, named after its layout
timed_dir = $(BUILD)/timed/$(notdir $(patsubst %/final,%,$(abspath $(1))))

# Derive the AXI reset's flops, then write each corner's delays, simulate the cuts and judge them
# Only the steps that fail are shown here, and the log keeps every step. $(1) final folder, $(2) work folder
define timed_check
	failed=0; \
	for file in $(DESIGN_TOP).v $(DESIGN_TOP).def $(foreach corner,$(TIMED_CORNERS),$(DESIGN_TOP).$(corner).spef); do \
		[ -f $(1)/$$file ] || { echo "TIMED FAIL: $(1) holds no $$file"; exit 1; }; \
	done; \
	mkdir -p $(2); \
	DOMAIN_NETLIST=$(1)/$(DESIGN_TOP).v DOMAIN_DIR=$(2) tclsh scripts/axi_reset_domain.tcl >$(2)/domain.log 2>&1; \
	status=$$?; grep -h "^domain: \|^DOMAIN " $(2)/domain.log; [ $$status -eq 0 ] || exit 1; \
	printf '%s\n' $(SIM_MODELS) $(1)/$(DESIGN_TOP).v tb/$(TIMED_TOP).sv >$(2)/files.f; \
	for corner in $(TIMED_CORNERS); do \
		run=$(2)/$$corner; mkdir -p $$run; rm -f $$run/sim.status $$run/tchk.txt; start=$$(date +%s); \
		echo "timed: $$corner corner, writing the delays of $(1)"; \
		$(call timed_sdf,$(1),$$corner,$$run/$(DESIGN_TOP).sdf,$$run) >$$run/sdf.log 2>&1 || \
			{ tail -5 $$run/sdf.log; echo "TIMED FAIL: $$corner corner, no SDF written"; failed=1; continue; }; \
		echo "timed: $$corner corner, simulating, log in $$run/sim.log"; \
		( timeout $(TIMED_WALL) $(call timed_sim,$(2)/files.f,$(2),$(TIMED_TOP),$$run/$(DESIGN_TOP).sdf,$$run/tchk.txt); \
			echo $$? >$$run/sim.status ) 2>&1 | tee $$run/sim.log | grep --line-buffered "^cut: " | grep --line-buffered -v " ok$$"; \
		$(call timed_violations,$$run/$(DESIGN_TOP).sdf,$$run/sim.log,$$run/tchk.txt,$(TIMED_TOP),$$run/violations.txt) || { failed=1; continue; }; \
		CUT_CORNER=$$corner CUT_STATUS=$$(cat $$run/sim.status) CUT_LOG=$$run/sim.log CUT_VIOLATIONS=$$run/violations.txt \
			CUT_FLOPS=$(2)/axi_reset_flops.txt tclsh scripts/check_reset_cut.tcl >$$run/verdict.txt 2>&1 || failed=1; \
		cat $$run/verdict.txt; \
		echo "timed: $$corner corner took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "TIMED PASS: $(TIMED_CORNERS) corners of $(1)"; \
	else echo "TIMED FAIL: $(1)"; exit 1; fi
endef

# Cut register writes with axi_rst_n on the final layout that TIMED_FINAL names
timed-cut:
	@[ -n "$(strip $(TIMED_FINAL))" ] || { echo "timed-cut: TIMED_FINAL is empty, give it a final folder such as $(BUILD)/pda_15/final"; exit 1; }
	@$(call timed_check,$(TIMED_FINAL),$(call timed_dir,$(TIMED_FINAL)))

# The check must fail on a layout from before the mend, at every corner, on a register read or a split command
timed-cut-fails:
	@dir=$(call timed_dir,$(TIMED_PREMEND)); mkdir -p $$dir; \
	( $(call timed_check,$(TIMED_PREMEND),$$dir) ) >$$dir.log 2>&1 && \
		{ tail -5 $$dir.log; echo "timed-cut-fails: $(TIMED_PREMEND) passed the check"; exit 1; }; \
	grep -h "FAIL" $$dir.log; \
	for corner in $(TIMED_CORNERS); do \
		grep -q "^TIMED FAIL: $$corner corner, [0-9]* cuts, \([1-9][0-9]* register\|.* [1-9][0-9]* commands against\)" \
			$$dir/$$corner/verdict.txt 2>/dev/null || \
			{ echo "timed-cut-fails: the $$corner corner did not fail on a register read or a split command"; exit 1; }; \
	done; \
	echo "timed-cut-fails: fails as it must"
