# Release 1.2: the 100 MHz speed grade, a new layout of release 1.1's patched RTL

GRADE := $(BUILD)/pda_100
GRADE_DESIGN := pda_100.json
GRADE_SDC := constraints/func_100.sdc
GRADE_SETTINGS_FILE := flow/settings_100.tcl
GRADE_SIGNOFF_LOG := $(BUILD)/signoff-pda_100.log

# Make targets inside the grade's folder, with its design, constraints and settings
GRADE_MAKE = $(MAKE) --no-print-directory LAYOUT=$(GRADE) SYNTH_DIR=$(GRADE)/synth NETLIST=$(GRADE)/synth/$(DESIGN_TOP).v \
	DESIGN_JSON=$(GRADE_DESIGN) FUNC_SDC=$(GRADE_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) PIN_REFERENCE=$(FINAL)/$(DESIGN_TOP).def

.PHONY: grade-synth grade-place grade-cts grade-route grade-final grade-signoff grade-own-checks grade-worst-paths grade-picture \
	check-footprint check-footprint-fails

# Synthesis of the patched copy for the grade's clocks
grade-synth: eco-src
	@$(GRADE_MAKE) synth

# Layout stages of the grade
grade-place: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(GRADE_MAKE) place

grade-cts: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(GRADE_MAKE) cts

grade-route: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(GRADE_MAKE) route

# Final layout, GDS and hand-off views of the grade
grade-final: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(GRADE_MAKE) final gds views

grade-worst-paths: grade-final
	@$(GRADE_MAKE) worst-paths

# Sign-off of the grade and the project's own checks on its final layout
grade-signoff: grade-final $(FINAL)/$(DESIGN_TOP).lef
	@echo "signoff: 100 MHz grade, log in $(GRADE_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_100.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(GRADE_SIGNOFF_LOG) 2>&1; status=$$?; \
		tail -3 $(GRADE_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on the grade's final layout"; \
		$(MAKE) --no-print-directory grade-own-checks || status=1; \
		exit $$status

# The grade's own checks add the comparison of its footprint with release 1.0's
grade-own-checks: grade-final $(FINAL)/$(DESIGN_TOP).lef
	@$(GRADE_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-footprint" FOOTPRINT_REFERENCE=$(FINAL)/$(DESIGN_TOP).lef

# Picture of the grade's routed layout for its run record
GRADE_PICTURE := runs/016-grade-layout.png

grade-picture: grade-final
	@$(MAKE) --no-print-directory $(GRADE_PICTURE)

$(GRADE_PICTURE): $(GRADE)/final/$(DESIGN_TOP).def flow/picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=3.5 \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >$(GRADE)/logs/picture_routed.log 2>&1 || \
		{ tail -20 $(GRADE)/logs/picture_routed.log; exit 1; }
