# Release 1.4.1: a metal-only ECO on release 1.4's final layout

ECO2 := $(BUILD)/pda_eco2
ECO2_PATCH := eco/release_1_4_1.patch
ECO2_DEFINITION := eco/release_1_4_1.map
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

# Make targets inside the ECO's folder, with the base's constraints and settings
ECO2_MAKE = $(MAKE) --no-print-directory LAYOUT=$(ECO2) NETLIST=$(ECO2_NETLIST) \
	DESIGN_JSON=$(ECO2_DESIGN) FUNC_SDC=$(SPARES_SDC) SHIFT_SDC=$(SPARES_SHIFT_SDC) GRADE_SETTINGS=$(SPARES_SETTINGS) \
	ECO_FOLDER=1 METAL_ECO_FOLDER=1 SPARE_DEFINITION=$(ECO2_DEFINITION)

.PHONY: eco2-final eco2-signoff eco2-own-checks eco2-check-spares-fails eco2-miswired-spare eco2-picture \
	eco2-check-masks-fails

# The ECO's stages in its own folder: connect the spares, route the changed nets alone, then splice and check
# Each stage is redone when the content of what it reads changes.
ifdef METAL_ECO_FOLDER
$(LAYOUT)/metal_eco.sha256: stamp_always
	$(call renew_stamp,flow/metal_eco.tcl $(LAYOUT_FLOW) flow/settings.tcl $(SPARE_DEFINITION) $(ECO2_BASE),$(PNR_VERSION))

$(LAYOUT)/metal_eco.def: $(LAYOUT)/metal_eco.sha256
	@mkdir -p $(LAYOUT)/logs
	@cp $(SPARES)/floorplan_regions.tcl $(LAYOUT)/floorplan_regions.tcl
	@echo "layout: metal ECO with $(SPARE_DEFINITION) on $(ECO2_BASE), log in $(LAYOUT)/logs/metal_eco.log"
	@METAL_ECO_BASE=$(ECO2_BASE) METAL_ECO_DEFINITION=$(SPARE_DEFINITION) $(PNR_RUN) flow/metal_eco.tcl \
		>$(LAYOUT)/logs/metal_eco.log 2>&1 || { tail -20 $(LAYOUT)/logs/metal_eco.log; echo "layout: metal ECO failed"; exit 1; }
	@grep -h "^metal_eco: " $(LAYOUT)/logs/metal_eco.log

$(LAYOUT)/metal_route.sha256: stamp_always $(LAYOUT)/metal_eco.def
	$(call renew_stamp,flow/metal_route.tcl $(LAYOUT_FLOW) flow/settings.tcl $(LAYOUT)/metal_eco.def,$(PNR_VERSION))

$(LAYOUT)/metal_route.def: $(LAYOUT)/metal_route.sha256
	@echo "layout: routing the changed nets, log in $(LAYOUT)/logs/metal_route.log"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/metal_route.tcl >$(LAYOUT)/logs/metal_route.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/metal_route.log; echo "layout: routing the changed nets failed"; exit 1; }; \
	grep -h "^metal_route: [0-9]* n" $(LAYOUT)/logs/metal_route.log; \
	echo "layout: routing the changed nets took $$(( $$(date +%s) - start )) s"

$(LAYOUT)/final.sha256: stamp_always $(LAYOUT)/metal_route.def
	$(call renew_stamp,flow/metal_final.tcl $(LAYOUT_FLOW) flow/settings.tcl $(SDC_FILES) $(LAYOUT)/metal_route.def,$(PNR_VERSION))

$(LAYOUT)/final.odb: $(LAYOUT)/final.sha256
	@echo "layout: splice and final layout, log in $(LAYOUT)/logs/final.log"
	@$(PNR_RUN) flow/metal_final.tcl >$(LAYOUT)/logs/final.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/final.log; echo "layout: final failed"; exit 1; }
	@grep -h "^metal_final: \|^final: \|^timing: " $(LAYOUT)/logs/final.log
endif

# Final layout, GDS and hand-off views of the ECO
eco2-final: eco2-synth spares-final
	@$(ECO2_MAKE) final gds views

# Sign-off of the ECO and the project's own checks on its final layout
eco2-signoff: eco2-final
	@echo "signoff: metal ECO of release 1.4.1, log in $(ECO2_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(ECO2_SIGNOFF_LOG) 2>&1; \
		status=$$?; tail -3 $(ECO2_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on the ECO's final layout"; \
		$(MAKE) --no-print-directory eco2-own-checks || status=1; \
		exit $$status

# The ECO's own checks add the footprint against the base's LEF, the spare report with its definition and the
# masks that it keeps
ECO2_MASKS = MASK_BASE=$(SPARES)/final/$(DESIGN_TOP).gds MASK_GDS=$(ECO2)/final/$(DESIGN_TOP).gds

eco2-own-checks: eco2-final
	@$(ECO2_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-footprint check-spares check-masks" \
		FOOTPRINT_REFERENCE=$(SPARES)/final/$(DESIGN_TOP).lef $(ECO2_MASKS)

# The mask comparison must fail on the base's GDS with one Metal5 square added
eco2-check-masks-fails: spares-final
	@$(ECO2_MAKE) check-masks-fails $(ECO2_MASKS)

# The spare report must fail on the ECO's final layout with a used spare wired otherwise than its definition
eco2-check-spares-fails: eco2-final
	@$(ECO2_MAKE) eco2-miswired-spare

eco2-miswired-spare:
	@mkdir -p $(CHECKS)/spares_fails
	@SPARE_DEF=$(SPARE_DEF) BAD_DEF=$(CHECKS)/spares_fails/miswired_spare.def $(OPENROAD) -threads $(CHECK_THREADS) -no_splash \
		-exit tests/cases/miswired_spare.tcl >$(CHECKS)/spares_fails/miswired_spare.log 2>&1 || \
		{ tail -20 $(CHECKS)/spares_fails/miswired_spare.log; exit 1; }
	@grep -h "^miswired_spare: " $(CHECKS)/spares_fails/miswired_spare.log
	$(call expect_failure,eco2-check-spares-fails,$(CHECKS)/spares_fails/miswired_report.log,$(call spare_report,$(CHECKS)/spares_fails/miswired_spare.def),^spares: connections  FAIL  2 faults: spare_19_mux2_1_0/A0 is on)

# Picture of the ECO's region, with the spares that it uses highlighted
# Highlights are drawn only by the layout viewer's window, which runs here without a display.
ECO2_PICTURE := runs/021-eco2-region.png

eco2-picture: eco2-final
	@$(MAKE) --no-print-directory $(ECO2_PICTURE)

$(ECO2_PICTURE): $(ECO2)/final/$(DESIGN_TOP).def flow/eco_picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_REPORT=$(ECO2)/reports/eco.txt PICTURE_FILE=$@ \
		PICTURE_RESOLUTION=0.5 PICTURE_MARGIN=20 PICTURE_RADIUS=300 \
		$(OPENROAD) -gui -no_splash -exit flow/eco_picture.tcl >$(ECO2)/logs/eco_picture.log 2>&1 || \
		{ tail -20 $(ECO2)/logs/eco_picture.log; exit 1; }
	@grep -h "^picture: " $(ECO2)/logs/eco_picture.log
