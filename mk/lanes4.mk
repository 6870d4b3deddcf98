# Release 1.3: the four-lane derivative, a new layout of release 1.1's patched RTL in its own outline

LANES4 := $(BUILD)/pda_lanes4
LANES4_COUNT := 4
LANES4_SRC := $(LANES4)/src
LANES4_DESIGN := pda_lanes4.json
LANES4_SDC := constraints/func_lanes4.sdc
LANES4_SHIFT_SDC := constraints/shift_lanes4.sdc
LANES4_SETTINGS := flow/settings_lanes4.tcl
LANES4_SIGNOFF_LOG := $(BUILD)/signoff-pda_lanes4.log

# Make targets inside the derivative's folder
# The lane count is given here once, on the sub-make's command line, so that synthesis, the equivalence reference and
# every check below it take the same count.
LANES4_MAKE = $(MAKE) --no-print-directory LANES=$(LANES4_COUNT) LAYOUT=$(LANES4) SYNTH_DIR=$(LANES4)/synth \
	NETLIST=$(LANES4)/synth/$(DESIGN_TOP).v DESIGN_JSON=$(LANES4_DESIGN) FUNC_SDC=$(LANES4_SDC) \
	SHIFT_SDC=$(LANES4_SHIFT_SDC) GRADE_SETTINGS=$(LANES4_SETTINGS) PIN_REFERENCE=

.PHONY: lanes4-src lanes4-synth lanes4-place lanes4-cts lanes4-route lanes4-final lanes4-signoff lanes4-own-checks \
	lanes4-worst-paths lanes4-picture lanes4-guard-fails lanes4-floorplan-fails lanes4-ci-flow lanes4-lec lanes4-early

# Patched copy of the RTL, testbench, model and cases, with four lanes as the top's default
lanes4-src: $(LANES4_SRC)/applied

$(LANES4)/src.sha256: stamp_always
	$(call renew_stamp,$(ECO_PATCH) mk/lanes4.mk $(shell find rtl tb model tests -type f | sort),copy of rtl tb model tests)

$(LANES4_SRC)/applied: $(LANES4)/src.sha256
	@rm -rf $(LANES4_SRC)
	@mkdir -p $(LANES4_SRC)
	@cp -r rtl tb model tests $(LANES4_SRC)/
	@patch -p1 -s -d $(LANES4_SRC) <$(ECO_PATCH) || { echo "lanes4: $(ECO_PATCH) does not apply"; exit 1; }
	@sed -i 's/^\(  parameter int LANES = \)2$$/\1$(LANES4_COUNT)/' $(LANES4_SRC)/rtl/$(DESIGN_TOP).sv
	@grep -q "^  parameter int LANES = $(LANES4_COUNT)$$" $(LANES4_SRC)/rtl/$(DESIGN_TOP).sv || \
		{ echo "lanes4: no lane count default in $(LANES4_SRC)/rtl/$(DESIGN_TOP).sv"; exit 1; }
	@touch $@
	@echo "lanes4: $(ECO_PATCH) applied to a copy in $(LANES4_SRC), LANES = $(LANES4_COUNT) by default"

# Synthesis of the copy
lanes4-synth: lanes4-src
	@$(LANES4_MAKE) synth

# Layout stages of the derivative
lanes4-place: lanes4-src
	@$(LANES4_MAKE) place

lanes4-cts: lanes4-src
	@$(LANES4_MAKE) cts

lanes4-route: lanes4-src
	@$(LANES4_MAKE) route

# Final layout, GDS and hand-off views
lanes4-final: lanes4-src
	@$(LANES4_MAKE) final gds views

lanes4-worst-paths: lanes4-final
	@$(LANES4_MAKE) worst-paths

# Sign-off of the derivative and the project's own checks on its final layout
lanes4-signoff: lanes4-final
	@echo "signoff: four-lane derivative, log in $(LANES4_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_lanes4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(LANES4_SIGNOFF_LOG) 2>&1; \
		status=$$?; tail -3 $(LANES4_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on the derivative's final layout"; \
		$(MAKE) --no-print-directory lanes4-own-checks || status=1; \
		exit $$status

lanes4-own-checks: lanes4-final
	@$(LANES4_MAKE) own-checks

# The guard must stop a build of the copy whose lane count was left at two
lanes4-guard-fails: lanes4-src
	@$(LANES4_MAKE) LANES=2 lanes-guard >$(LANES4)/guard_fails.log 2>&1 && \
		{ cat $(LANES4)/guard_fails.log; echo "lanes4-guard-fails: a lane count of 2 passed the guard"; exit 1; }; \
		grep -h "^lanes: " $(LANES4)/guard_fails.log; \
		grep -q "^lanes: make's lane count 2 differs from the default 4 " $(LANES4)/guard_fails.log || \
		{ cat $(LANES4)/guard_fails.log; echo "lanes4-guard-fails: the guard failed for another reason"; exit 1; }; \
		echo "lanes4-guard-fails: fails as it must"

# Synthesis through global placement, equivalence and the early sign-off checks, for CI
lanes4-ci-flow: lanes4-src
	@$(LANES4_MAKE) ci-flow

lanes4-lec: lanes4-src
	@$(LANES4_MAKE) ci-lec CI_DIR=$(LANES4)/ci

lanes4-early: lanes4-src
	@$(LANES4_MAKE) ci-early CI_DIR=$(LANES4)/ci EARLY_CONFIG=signoff/pda_lanes4.toml

# Picture of the derivative's routed layout for its run record
LANES4_PICTURE := runs/018-lanes4-layout.png

lanes4-picture: lanes4-final
	@$(MAKE) --no-print-directory $(LANES4_PICTURE)

$(LANES4_PICTURE): $(LANES4)/final/$(DESIGN_TOP).def flow/picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=3.5 \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >$(LANES4)/logs/picture_routed.log 2>&1 || \
		{ tail -20 $(LANES4)/logs/picture_routed.log; exit 1; }

# A cell of the tracker's minimum moved into the channel must fail the floorplan check
lanes4-floorplan-fails: lanes4-src
	@$(LANES4_MAKE) $(LANES4)/detail.def
	@mkdir -p $(LANES4)/cases
	@tclsh tests/cases/bad_floorplan.tcl stray_tracker_cell $(LANES4)/detail.def $(LANES4)/cases/stray_tracker_cell.def \
		$(LANES4)/floorplan_regions.tcl
	$(call expect_failure,lanes4-floorplan-fails,$(LANES4)/cases/stray_tracker_cell.log,$(LANES4_MAKE) check-floorplan \
		CHECK_DEF=$(LANES4)/cases/stray_tracker_cell.def,^check strip_cells .* FAIL  1 cells)
