# Scan, reset, bit-slice, TopMetal2 and clock tree checks

include tools/checks.mk

CHECKS := $(LAYOUT)/checks
CHECK_THREADS := 3
SIM_SEED ?= 1
PYTHON_EXE ?= python3

# Layouts under check
# Each check reads the final layout once the flow has written it, and until then the latest stage that it needs.
FINAL_DEF ?= $(LAYOUT)/final/pda_top.def
FINAL_GDS ?= $(LAYOUT)/final/pda_top.gds
final_or = $(firstword $(wildcard $(FINAL_DEF)) $(1))
SCAN_DEF ?= $(call final_or,$(LAYOUT)/stitch.def)
SLICE_DEF ?= $(call final_or,$(LAYOUT)/detail.def)
CLOCK_DEF ?= $(call final_or,$(LAYOUT)/cts.def)
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_SHIFT_SDC ?= $(SHIFT_SDC)
TM2_GDS ?= $(FINAL_GDS)

# Kit models of the cells and memories
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

.PHONY: check-scan check-scan-fails check-x check-x-fails check-slices check-slices-fails check-tm2 check-tm2-fails \
	report-clocks report-clocks-fails report-clocks-slew-fails report-clocks-tree-fails

# Run a check into its log, show its progress lines, and fail unless it exits 0 with its PASS line
# $(1) prefix of the progress lines, $(2) log, $(3) command
define run_check
	@mkdir -p $(dir $(2))
	@( $(3); echo $$? >$(2).status ) 2>&1 | tee $(2) | grep --line-buffered -e "^$(1): " -e "^[A-Z0-9 ]* PASS" -e "^[A-Z0-9 ]* FAIL"; \
		status=$$(cat $(2).status); \
		if [ "$$status" != 0 ] || ! grep -q "^[A-Z0-9 ]* PASS" $(2); then \
			grep -q "^[A-Z0-9 ]* FAIL" $(2) || { tail -5 $(2); echo "$(1): FAIL, the check did not finish (exit $$status, log $(2))"; }; \
			exit 1; \
		fi
endef

# Run a check that must fail, and show its FAIL lines
# $(1) case, $(2) log, $(3) command, $(4) pattern of the line that the failure must print
define expect_failure
	@mkdir -p $(dir $(2))
	@( $(3) ) >$(2) 2>&1 && { tail -5 $(2); echo "$(1): the broken input passed the check"; exit 1; }; \
		grep -h "FAIL" $(2); \
		grep -q -e "$(4)" $(2) || { tail -5 $(2); echo "$(1): the check failed without printing '$(4)'"; exit 1; }; \
		echo "$(1): fails as it must"
endef

# Scan chains and the netlist of a layout, traced into a folder
# $(1) layout, $(2) folder
scan_trace = SCAN_DEF=$(1) SCAN_DIR=$(2) $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/scan_chains.tcl

# Shift mode simulation of a netlist with the chain lengths in a folder
# $(1) netlist, $(2) folder
scan_shift = printf '%s\n' $(SIM_MODELS) $(1) tests/scan_shift_tb.sv >$(2)/shift.f && \
	$(call sim_run,$(2)/shift.f,scan_shift_tb,,+chains=$(2)/chains.txt)

# Flush every scan chain of the layout's netlist
check-scan: $(SCAN_DEF)
	$(call run_check,scan,$(CHECKS)/scan/trace.log,$(call scan_trace,$(SCAN_DEF),$(CHECKS)/scan))
	$(call run_check,scan,$(CHECKS)/scan/shift.log,$(call scan_shift,$(CHECKS)/scan/netlist.v,$(CHECKS)/scan))

# A cut link in chain 2 and swapped links in chain 7 must fail those two chains and no other
check-scan-fails: $(SCAN_DEF)
	$(call run_check,scan,$(CHECKS)/scan_fails/trace.log,$(call scan_trace,$(SCAN_DEF),$(CHECKS)/scan_fails))
	@SCAN_DEF=$(SCAN_DEF) SCAN_DIR=$(CHECKS)/scan_fails BAD_NETLIST=$(CHECKS)/scan_fails/broken.v \
		$(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit tests/cases/bad_scan.tcl >$(CHECKS)/scan_fails/broken.log 2>&1 || \
		{ cat $(CHECKS)/scan_fails/broken.log; exit 1; }
	@grep -h "^bad_scan: " $(CHECKS)/scan_fails/broken.log
	$(call expect_failure,check-scan-fails,$(CHECKS)/scan_fails/shift.log,$(call scan_shift,$(CHECKS)/scan_fails/broken.v,$(CHECKS)/scan_fails),^SCAN FAIL: broken chains 2 7$$)

# Reset the RTL with the kit's models in four states, and watch the control outputs
x_files = { printf '%s\n' $(SIM_MODELS) $(1) tests/reset_x_tb.sv >$(2); }

check-x: lanes-guard
	$(call run_check,x_check,$(CHECKS)/x/sim.log,$(call x_files,$(RTL_FILES),$(CHECKS)/x/files.f) && \
		$(call sim_run,$(CHECKS)/x/files.f,reset_x_tb,LANES=$(LANES)))

# The RTL with the write response valid left without reset must fail on s_axi_bvalid
check-x-fails:
	@mkdir -p $(CHECKS)/x_fails
	@sed -f tests/cases/bvalid_no_reset.sed rtl/axi_regs.sv >$(CHECKS)/x_fails/axi_regs.sv
	@[ "$$(diff rtl/axi_regs.sv $(CHECKS)/x_fails/axi_regs.sv | grep -c '^>')" = 1 ] || \
		{ echo "check-x-fails: the patch does not change exactly one line of rtl/axi_regs.sv"; exit 1; }
	$(call expect_failure,check-x-fails,$(CHECKS)/x_fails/sim.log,$(call x_files,$(patsubst rtl/axi_regs.sv,$(CHECKS)/x_fails/axi_regs.sv,$(RTL_FILES)),$(CHECKS)/x_fails/files.f) && \
		$(call sim_run,$(CHECKS)/x_fails/files.f,reset_x_tb,LANES=$(LANES)),^x_check: s_axi_bvalid FAIL)

# Sliced registers inside their regions and in bit order
slice_check = SLICE_DEF=$(1) LANES=$(LANES) $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_slices.tcl

check-slices: lanes-guard $(SLICE_DEF)
	$(call run_check,slices,$(CHECKS)/slices/check.log,$(call slice_check,$(SLICE_DEF)))

# A PE register moved out of its column, and two bits of a PE swapped with their regions, must each fail
SLICE_CASES := $(CHECKS)/slices_fails

check-slices-fails: $(SLICE_DEF)
	@mkdir -p $(SLICE_CASES)
	@tclsh tests/cases/bad_slices.tcl moved_register $(SLICE_DEF) $(SLICE_CASES)/moved_register.def
	$(call expect_failure,check-slices-fails: moved_register,$(SLICE_CASES)/moved_register.log,$(call slice_check,$(SLICE_CASES)/moved_register.def),^slices: regions FAIL: u_tracker.u_pe_12.acc_q.7.)
	@tclsh tests/cases/bad_slices.tcl swapped_bits $(SLICE_DEF) $(SLICE_CASES)/swapped_bits.def
	$(call expect_failure,check-slices-fails: swapped_bits,$(SLICE_CASES)/swapped_bits.log,$(call slice_check,$(SLICE_CASES)/swapped_bits.def),^slices: bit_order FAIL: pe3 bit 5 )

# TopMetal2 lines against the kit's TM2.bR
check-tm2:
	$(call run_check,tm2,$(CHECKS)/tm2/check.log,TM2_GDS=$(TM2_GDS) $(PYTHON_EXE) scripts/check_tm2.py)

# Two 6 um lines 3 um apart over 60 um must fail
check-tm2-fails:
	@mkdir -p $(CHECKS)/tm2_fails
	@$(PYTHON_EXE) tests/cases/tm2_lines.py $(CHECKS)/tm2_fails/tm2_lines.gds
	$(call expect_failure,check-tm2-fails,$(CHECKS)/tm2_fails/check.log,TM2_GDS=$(CHECKS)/tm2_fails/tm2_lines.gds $(PYTHON_EXE) scripts/check_tm2.py,TM2.bR FAIL. 3.00 um apart)

# GDS layers that an ECO changes, against the layout that it starts from
# Both layouts are given by hand, such as release 1.4's final GDS and release 1.4.1's.
MASK_BASE ?=
MASK_GDS ?=
# Front-end layers of the kit and the wires from Via4 up, which a metal-only ECO reuses
MASK_HELD ?= Activ GatPoly Cont NWell PWell nBuLay ThickGateOx nSD pSD SalBlock Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: check-masks check-masks-fails

# Stop when a layout is not given
# $(1) target, $(2) variable, $(3) example
mask_given = @[ -n "$(strip $($(2)))" ] || { echo "$(1): $(2) is empty, give it a final GDS such as $(3)"; exit 1; }

# Compare two layouts layer by layer
# The map names the DEF layers and the kit's layer properties name the rest.
# $(1) base GDS, $(2) changed GDS, $(3) held layers
mask_diff = $(PYTHON_EXE) scripts/diff_gds_layers.py --base $(1) --changed $(2) --map $(PLATFORM_DIR)/sg13g2.map \
	--properties $(PLATFORM_DIR)/sg13g2.lyp --top $(DESIGN_TOP) --held $(3)

check-masks:
	$(call mask_given,check-masks,MASK_BASE,$(SPARES)/final/$(DESIGN_TOP).gds)
	$(call mask_given,check-masks,MASK_GDS,$(ECO2)/final/$(DESIGN_TOP).gds)
	$(call run_check,masks,$(CHECKS)/masks/check.log,$(call mask_diff,$(MASK_BASE),$(MASK_GDS),$(MASK_HELD)))

# A 2 um Metal5 square added to the base's top cell must fail on Metal5 alone
check-masks-fails:
	$(call mask_given,check-masks-fails,MASK_BASE,$(SPARES)/final/$(DESIGN_TOP).gds)
	@mkdir -p $(CHECKS)/masks_fails
	@$(PYTHON_EXE) tests/cases/extra_metal5.py $(MASK_BASE) $(DESIGN_TOP) $(CHECKS)/masks_fails/extra_metal5.gds
	$(call expect_failure,check-masks-fails,$(CHECKS)/masks_fails/check.log,$(call mask_diff,$(MASK_BASE),$(CHECKS)/masks_fails/extra_metal5.gds,Via4 Metal5 TopVia1 TopMetal1),^MASKS FAIL: Metal5 differ$$)

# Insertion delay and skew of both trees at both corners and their balance, and the slew at every clock pin
# in each mode at the slow, fast and typical corners
# The constraints are read as sign-off reads them, with scan_en held. The script runs itself again for the shift mode.
clock_report = env -u SCAN_EN_FREE CLOCK_DEF=$(1) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SHIFT_SDC=$(CLOCK_SHIFT_SDC) CLOCK_DIR=$(2) \
	CLOCK_OPENROAD=$(OPENROAD) $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/report_clocks.tcl

report-clocks: $(CLOCK_DEF)
	$(call run_check,clocks,$(CHECKS)/clocks/report.log,$(call clock_report,$(CLOCK_DEF),$(CHECKS)/clocks))

# The AXI tree made late by five delay cells at its root must fail the balance
report-clocks-fails: $(CLOCK_DEF)
	@mkdir -p $(CHECKS)/clocks_fails
	@CLOCK_DEF=$(CLOCK_DEF) LATE_DEF=$(CHECKS)/clocks_fails/late_axi_tree.def $(OPENROAD) -threads $(CHECK_THREADS) \
		-no_splash -exit tests/cases/late_axi_tree.tcl >$(CHECKS)/clocks_fails/late_axi_tree.log 2>&1 || \
		{ tail -20 $(CHECKS)/clocks_fails/late_axi_tree.log; exit 1; }
	@grep -h "^late_axi_tree: " $(CHECKS)/clocks_fails/late_axi_tree.log
	$(call expect_failure,report-clocks-fails,$(CHECKS)/clocks_fails/report.log,$(call clock_report,$(CHECKS)/clocks_fails/late_axi_tree.def,$(CHECKS)/clocks_fails),^CLOCKS FAIL: axi_clk's mean arrival less clk's lies outside)

# A capture row whose leaf buffer is swapped for a delay cell must fail the slew at its flops
# The typical corner gives them barely over 0.150 ns and the slow corner about 0.23 ns, so either corner counts.
SLOW_LEAF := $(CHECKS)/clocks_slew_fails

report-clocks-slew-fails: $(CLOCK_DEF)
	@mkdir -p $(SLOW_LEAF)
	@CLOCK_DEF=$(CLOCK_DEF) SLOW_LEAF_DEF=$(SLOW_LEAF)/slow_clock_leaf.def $(OPENROAD) -threads $(CHECK_THREADS) \
		-no_splash -exit tests/cases/slow_clock_leaf.tcl >$(SLOW_LEAF)/slow_clock_leaf.log 2>&1 || \
		{ tail -20 $(SLOW_LEAF)/slow_clock_leaf.log; exit 1; }
	@grep -h "^slow_clock_leaf: " $(SLOW_LEAF)/slow_clock_leaf.log
	$(call expect_failure,report-clocks-slew-fails,$(SLOW_LEAF)/report.log,$(call clock_report,$(SLOW_LEAF)/slow_clock_leaf.def,$(SLOW_LEAF)),^clocks: func [a-z]* slew [0-9.]* ns at u_accum.u_cap0.)

# Release 1.0's layout under the derivative's constraints must fail on a tree pin, since its axi_clk balancing chain
# ends in a sg13g2_buf_2 that drives five sg13g2_buf_8 (about 0.30 ns at the slow corner)
# The DEF is read as it stands, so that the check never starts a layout stage.
RELEASE_CLOCK_DEF ?= $(BUILD)/pda/final/$(DESIGN_TOP).def

report-clocks-tree-fails: CLOCK_SDC = $(LANES4_SDC)
report-clocks-tree-fails: CLOCK_SHIFT_SDC = $(LANES4_SHIFT_SDC)

report-clocks-tree-fails:
	@[ -f $(RELEASE_CLOCK_DEF) ] || { echo "report-clocks-tree-fails: no release 1.0 layout at $(RELEASE_CLOCK_DEF)"; exit 1; }
	$(call expect_failure,report-clocks-tree-fails,$(CHECKS)/clocks_tree_fails/report.log,$(call clock_report,$(RELEASE_CLOCK_DEF),$(CHECKS)/clocks_tree_fails),^clocks: func slow slew 0\.[0-9]* ns at tree pin clkbuf_[a-z0-9_]*_axi_clk/A$$)

# Footprint of a layout's LEF against release 1.0's, supply pins included
# The LEF files are read as they stand, so that the check never starts a layout or view stage.
FOOTPRINT_LEF ?= $(FINAL)/$(DESIGN_TOP).lef
FOOTPRINT_REFERENCE ?=
FOOTPRINT_CASES := $(CHECKS)/footprint_fails

.PHONY: check-footprint check-footprint-fails

# Stop when no reference LEF is given
# $(1) target
footprint_reference = @[ -n "$(strip $(FOOTPRINT_REFERENCE))" ] || \
	{ echo "$(1): FOOTPRINT_REFERENCE is empty, give it release 1.0's LEF ($(BUILD)/pda/final/$(DESIGN_TOP).lef)"; exit 1; }

# Compare a LEF with the reference
# $(1) LEF
footprint_check = FOOTPRINT_LEF=$(1) FOOTPRINT_REFERENCE=$(FOOTPRINT_REFERENCE) tclsh scripts/check_footprint.tcl

check-footprint:
	$(call footprint_reference,check-footprint)
	$(call run_check,footprint,$(CHECKS)/footprint/check.log,$(call footprint_check,$(FOOTPRINT_LEF)))

# pix_valid mirrored to the east edge, and a VDD strap moved by 5 um, must each fail on that pin
check-footprint-fails:
	$(call footprint_reference,check-footprint-fails)
	@mkdir -p $(FOOTPRINT_CASES)
	@tclsh tests/cases/bad_lef.tcl pix_valid $(FOOTPRINT_LEF) $(FOOTPRINT_CASES)/moved_pin.lef
	$(call expect_failure,check-footprint-fails: moved_pin,$(FOOTPRINT_CASES)/moved_pin.log,$(call footprint_check,$(FOOTPRINT_CASES)/moved_pin.lef),^footprint: pin pix_valid FAIL: Metal3 shapes differ)
	@tclsh tests/cases/moved_supply_pin.tcl VDD $(FOOTPRINT_LEF) $(FOOTPRINT_CASES)/moved_supply_pin.lef
	$(call expect_failure,check-footprint-fails: moved_supply_pin,$(FOOTPRINT_CASES)/moved_supply_pin.log,$(call footprint_check,$(FOOTPRINT_CASES)/moved_supply_pin.lef),^footprint: pin VDD FAIL: TopMetal1 shapes differ)

# Spare cells by kind and region, their ties and their distances from the logic
# On an ECO's layout SPARE_DEFINITION names the file that gives the used spares' connections.
SPARE_DEF ?= $(call final_or,$(LAYOUT)/detail.def)
SPARE_DEFINITION ?=
spare_report = SPARE_DEF=$(1) SPARE_REGIONS=$(LAYOUT)/floorplan_regions.tcl SPARE_DEFINITION=$(SPARE_DEFINITION) \
	$(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_spares.tcl

.PHONY: check-spares check-spares-fails

check-spares: $(SPARE_DEF)
	$(call run_check,spares,$(CHECKS)/spares/report.log,$(call spare_report,$(SPARE_DEF)))

# An unused spare gate whose output drives the tie net of its cluster must fail
check-spares-fails: $(SPARE_DEF)
	@mkdir -p $(CHECKS)/spares_fails
	@SPARE_DEF=$(SPARE_DEF) BAD_DEF=$(CHECKS)/spares_fails/loaded_spare.def $(OPENROAD) -threads $(CHECK_THREADS) -no_splash \
		-exit tests/cases/loaded_spare.tcl >$(CHECKS)/spares_fails/loaded_spare.log 2>&1 || \
		{ tail -20 $(CHECKS)/spares_fails/loaded_spare.log; exit 1; }
	@grep -h "^loaded_spare: " $(CHECKS)/spares_fails/loaded_spare.log
	$(call expect_failure,check-spares-fails,$(CHECKS)/spares_fails/report.log,$(call spare_report,$(CHECKS)/spares_fails/loaded_spare.def),^spares: connections  FAIL  [0-9]* faults: unused spare_00_nand2_1_0/Y drives)
