# Release 1.5: new layouts of the two-lane line and of the four-lane derivative with the AXI slave's reset mends

R15 := $(BUILD)/pda_15
R15_PATCHES := $(ECO_PATCH) eco/release_1_4_1.patch eco/release_1_5.patch
R15_SRC := $(R15)/src
R15_DESIGN := pda_15.json
R15_SIGNOFF_LOG := $(BUILD)/signoff-pda_15.log

R15L := $(BUILD)/pda_lanes4_15
R15L_PATCHES := $(ECO_PATCH) eco/release_1_5_lanes4.patch
R15L_SRC := $(R15L)/src
R15L_DESIGN := pda_lanes4_15.json
R15L_SIGNOFF_LOG := $(BUILD)/signoff-pda_lanes4_15.log

.PHONY: r15-src r15-synth r15-place r15-cts r15-route r15-final r15-signoff r15-own-checks r15-worst-paths \
	r15-ci-flow r15-lec r15-early r15-picture \
	r15l-src r15l-synth r15l-place r15l-cts r15l-route r15l-final r15l-signoff r15l-own-checks r15l-worst-paths \
	r15l-ci-flow r15l-lec r15l-early r15l-picture

# Copy the RTL, testbench, model and cases, and apply the release's patches in order
# $(1) folder, $(2) patches
define patched_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl tb model tests $(1)/
	@for patch in $(2); do \
		patch -p1 -s -d $(1) <$$patch || { echo "r15: $$patch does not apply"; exit 1; }; \
	done
endef

# Two-lane copy: release 1.1's patch, release 1.4.1's and the mends
r15-src: $(R15_SRC)/applied

$(R15)/src.sha256: stamp_always
	$(call renew_stamp,$(R15_PATCHES) $(shell find rtl tb model tests -type f | sort),copy of rtl tb model tests)

$(R15_SRC)/applied: $(R15)/src.sha256
	$(call patched_copy,$(R15_SRC),$(R15_PATCHES))
	@touch $@
	@echo "r15: $(R15_PATCHES) applied to a copy in $(R15_SRC)"

# Four-lane copy: release 1.1's patch and the derivative's mends, with four lanes as the top's default
r15l-src: $(R15L_SRC)/applied

$(R15L)/src.sha256: stamp_always
	$(call renew_stamp,$(R15L_PATCHES) mk/r15.mk $(shell find rtl tb model tests -type f | sort),copy of rtl tb model tests)

$(R15L_SRC)/applied: $(R15L)/src.sha256
	$(call patched_copy,$(R15L_SRC),$(R15L_PATCHES))
	@sed -i 's/^\(  parameter int LANES = \)2$$/\1$(LANES4_COUNT)/' $(R15L_SRC)/rtl/$(DESIGN_TOP).sv
	@grep -q "^  parameter int LANES = $(LANES4_COUNT)$$" $(R15L_SRC)/rtl/$(DESIGN_TOP).sv || \
		{ echo "r15: no lane count default in $(R15L_SRC)/rtl/$(DESIGN_TOP).sv"; exit 1; }
	@touch $@
	@echo "r15: $(R15L_PATCHES) applied to a copy in $(R15L_SRC), LANES = $(LANES4_COUNT) by default"

# Make targets inside the two folders
# The two-lane layout is the spare-cell base's, with release 1.0's pins. The derivative keeps its own pins, those of
# its release 1.3 layout.
R15_MAKE = $(MAKE) --no-print-directory LAYOUT=$(R15) SYNTH_DIR=$(R15)/synth NETLIST=$(R15)/synth/$(DESIGN_TOP).v \
	DESIGN_JSON=$(R15_DESIGN) FUNC_SDC=$(SPARES_SDC) SHIFT_SDC=$(SPARES_SHIFT_SDC) GRADE_SETTINGS="$(SPARES_SETTINGS) flow/settings_15.tcl" \
	PIN_REFERENCE=$(FINAL)/$(DESIGN_TOP).def
R15L_MAKE = $(MAKE) --no-print-directory LANES=$(LANES4_COUNT) LAYOUT=$(R15L) SYNTH_DIR=$(R15L)/synth \
	NETLIST=$(R15L)/synth/$(DESIGN_TOP).v DESIGN_JSON=$(R15L_DESIGN) FUNC_SDC=$(LANES4_SDC) \
	SHIFT_SDC=$(LANES4_SHIFT_SDC) GRADE_SETTINGS="$(LANES4_SETTINGS) flow/settings_lanes4_15.tcl" PIN_REFERENCE=$(LANES4)/final/$(DESIGN_TOP).def

# Synthesis and layout stages
r15-synth: r15-src
	@$(R15_MAKE) synth

r15-place: r15-src $(FINAL)/$(DESIGN_TOP).def
	@$(R15_MAKE) place

r15-cts: r15-src $(FINAL)/$(DESIGN_TOP).def
	@$(R15_MAKE) cts

r15-route: r15-src $(FINAL)/$(DESIGN_TOP).def
	@$(R15_MAKE) route

r15-final: r15-src $(FINAL)/$(DESIGN_TOP).def
	@$(R15_MAKE) final gds views

r15-worst-paths: r15-final
	@$(R15_MAKE) worst-paths

r15l-synth: r15l-src
	@$(R15L_MAKE) synth

r15l-place: r15l-src lanes4-final
	@$(R15L_MAKE) place

r15l-cts: r15l-src lanes4-final
	@$(R15L_MAKE) cts

r15l-route: r15l-src lanes4-final
	@$(R15L_MAKE) route

r15l-final: r15l-src lanes4-final
	@$(R15L_MAKE) final gds views

r15l-worst-paths: r15l-final
	@$(R15L_MAKE) worst-paths

# Sign-off of each layout and the project's own checks on its final layout
# Both keep the footprint of the layout that they replace, so their own checks compare the LEF with it, and both
# cut writes with axi_rst_n in a timed simulation of the final netlist.
r15-signoff: r15-final spares-final $(FINAL)/$(DESIGN_TOP).lef
	@echo "signoff: release 1.5, two lanes, log in $(R15_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_15.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(R15_SIGNOFF_LOG) 2>&1; \
		status=$$?; tail -3 $(R15_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on release 1.5's two-lane layout"; \
		$(MAKE) --no-print-directory r15-own-checks || status=1; \
		exit $$status

r15-own-checks: r15-final $(FINAL)/$(DESIGN_TOP).lef
	@$(R15_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-footprint check-spares timed-cut" \
		FOOTPRINT_REFERENCE=$(FINAL)/$(DESIGN_TOP).lef TIMED_FINAL=$(R15)/final

r15l-signoff: r15l-final
	@echo "signoff: release 1.5, four lanes, log in $(R15L_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_lanes4_15.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(R15L_SIGNOFF_LOG) 2>&1; \
		status=$$?; tail -3 $(R15L_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on release 1.5's four-lane layout"; \
		$(MAKE) --no-print-directory r15l-own-checks || status=1; \
		exit $$status

r15l-own-checks: r15l-final
	@$(R15L_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-footprint timed-cut" \
		FOOTPRINT_REFERENCE=$(LANES4)/final/$(DESIGN_TOP).lef TIMED_FINAL=$(R15L)/final

# Synthesis through global placement, equivalence and the early sign-off checks, for CI
# CI lays release 1.0 out only to its stitched placement, whose pins are those of its final layout. The derivative
# places its pins itself there, as release 1.3's layout did.
R15_CI_MAKE = $(R15_MAKE) PIN_REFERENCE=$(LAYOUT)/stitch.def
R15L_CI_MAKE = $(R15L_MAKE) PIN_REFERENCE=

r15-ci-flow: r15-src $(LAYOUT)/stitch.def
	@$(R15_CI_MAKE) ci-flow

r15-lec: r15-src $(LAYOUT)/stitch.def
	@$(R15_CI_MAKE) ci-lec CI_DIR=$(R15)/ci

r15-early: r15-src $(LAYOUT)/stitch.def
	@$(R15_CI_MAKE) ci-early CI_DIR=$(R15)/ci EARLY_CONFIG=signoff/pda_15.toml

r15l-ci-flow: r15l-src
	@$(R15L_CI_MAKE) ci-flow

r15l-lec: r15l-src
	@$(R15L_CI_MAKE) ci-lec CI_DIR=$(R15L)/ci

r15l-early: r15l-src
	@$(R15L_CI_MAKE) ci-early CI_DIR=$(R15L)/ci EARLY_CONFIG=signoff/pda_lanes4_15.toml

# Pictures of the routed layouts for their run record
R15_PICTURE := runs/022-r15-layout.png
R15L_PICTURE := runs/022-r15-lanes4-layout.png

r15-picture: r15-final
	@$(MAKE) --no-print-directory $(R15_PICTURE) PICTURE_FOLDER=$(R15)

r15l-picture: r15l-final
	@$(MAKE) --no-print-directory $(R15L_PICTURE) PICTURE_FOLDER=$(R15L)

$(R15_PICTURE) $(R15L_PICTURE): flow/picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_FOLDER)/final/$(DESIGN_TOP).def PICTURE_FILE=$@ PICTURE_RESOLUTION=3.5 \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >$(PICTURE_FOLDER)/logs/picture_routed.log 2>&1 || \
		{ tail -20 $(PICTURE_FOLDER)/logs/picture_routed.log; exit 1; }

# Window of an AXI reset fall before a write's response edge, at both corners, for the interface specification
# $(1) layout folder
define reset_window
	@for corner in slow fast; do \
		WINDOW_CORNER=$$corner WINDOW_DIR=$(1)/final WINDOW_SDC=$(1)/final/$(DESIGN_TOP).func.sdc \
			$(PNR_RUN) scripts/reset_window.tcl >$(1)/logs/reset_window_$$corner.log 2>&1 || \
			{ tail -5 $(1)/logs/reset_window_$$corner.log; echo "window: $$corner corner failed"; exit 1; }; \
		grep -h "^window: " $(1)/logs/reset_window_$$corner.log; \
		[ $$(grep -c "^window: " $(1)/logs/reset_window_$$corner.log) -eq 2 ] || \
			{ echo "window: $$corner corner reported no figure for both decision flops"; exit 1; }; \
	done
endef

.PHONY: r15-window r15l-window

r15-window: r15-final
	$(call reset_window,$(R15))

r15l-window: r15l-final
	$(call reset_window,$(R15L))
