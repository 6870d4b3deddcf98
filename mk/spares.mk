# Release 1.4: the spare-cell base, a new layout of release 1.1's patched RTL in release 1.0's footprint

SPARES := $(BUILD)/pda_spares
SPARES_DESIGN := pda_spares.json
SPARES_SDC := constraints/func_spares.sdc
SPARES_SHIFT_SDC := constraints/shift_spares.sdc
SPARES_SETTINGS := flow/settings_spares.tcl
SPARES_SIGNOFF_LOG := $(BUILD)/signoff-pda_spares.log

# Make targets inside the base's folder, with its design, constraints and settings, and release 1.0's pins
SPARES_MAKE = $(MAKE) --no-print-directory LAYOUT=$(SPARES) SYNTH_DIR=$(SPARES)/synth NETLIST=$(SPARES)/synth/$(DESIGN_TOP).v \
	DESIGN_JSON=$(SPARES_DESIGN) FUNC_SDC=$(SPARES_SDC) SHIFT_SDC=$(SPARES_SHIFT_SDC) GRADE_SETTINGS=$(SPARES_SETTINGS) \
	PIN_REFERENCE=$(FINAL)/$(DESIGN_TOP).def

.PHONY: spares-synth spares-place spares-cts spares-route spares-final spares-signoff spares-own-checks spares-worst-paths \
	spares-picture spares-ci-flow spares-lec spares-early spares-check-spares-fails \
	spares-cluster-picture

# Synthesis of the patched copy with release 1.0's settings
spares-synth: eco-src
	@$(SPARES_MAKE) synth

# Layout stages of the base
spares-place: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(SPARES_MAKE) place

spares-cts: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(SPARES_MAKE) cts

spares-route: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(SPARES_MAKE) route

# Final layout, GDS and hand-off views
spares-final: eco-src $(FINAL)/$(DESIGN_TOP).def
	@$(SPARES_MAKE) final gds views

spares-worst-paths: spares-final
	@$(SPARES_MAKE) worst-paths

# Sign-off of the base and the project's own checks on its final layout
spares-signoff: spares-final $(FINAL)/$(DESIGN_TOP).lef
	@echo "signoff: spare-cell base, log in $(SPARES_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_spares.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(SPARES_SIGNOFF_LOG) 2>&1; \
		status=$$?; tail -3 $(SPARES_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on the base's final layout"; \
		$(MAKE) --no-print-directory spares-own-checks || status=1; \
		exit $$status

# The base's own checks add the footprint against release 1.0's LEF and the spare report
spares-own-checks: spares-final $(FINAL)/$(DESIGN_TOP).lef
	@$(SPARES_MAKE) own-checks OWN_CHECKS="$(OWN_CHECKS) check-footprint check-spares" \
		FOOTPRINT_REFERENCE=$(FINAL)/$(DESIGN_TOP).lef

# The spare report must fail on the base's final layout with a spare gate driving its tie net
spares-check-spares-fails: spares-final
	@$(SPARES_MAKE) check-spares-fails

# Synthesis through global placement, equivalence and the early sign-off checks, for CI
# CI lays release 1.0 out only to its stitched placement, whose pins are those of its final layout, so the base takes
# them from there.
SPARES_CI_MAKE = $(SPARES_MAKE) PIN_REFERENCE=$(LAYOUT)/stitch.def

spares-ci-flow: eco-src $(LAYOUT)/stitch.def
	@$(SPARES_CI_MAKE) ci-flow

spares-lec: eco-src $(LAYOUT)/stitch.def
	@$(SPARES_CI_MAKE) ci-lec CI_DIR=$(SPARES)/ci

spares-early: eco-src $(LAYOUT)/stitch.def
	@$(SPARES_CI_MAKE) ci-early CI_DIR=$(SPARES)/ci EARLY_CONFIG=signoff/pda_spares.toml

# Picture of the base's routed layout for its run record
SPARES_PICTURE := runs/020-spares-layout.png

spares-picture: spares-final
	@$(MAKE) --no-print-directory $(SPARES_PICTURE)

$(SPARES_PICTURE): $(SPARES)/final/$(DESIGN_TOP).def flow/picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=3.5 \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >$(SPARES)/logs/picture_routed.log 2>&1 || \
		{ tail -20 $(SPARES)/logs/picture_routed.log; exit 1; }

# Picture of the placed layout with the spare clusters highlighted
# Highlights are drawn only by the layout viewer's window, which runs here without a display.
SPARES_CLUSTER_PICTURE := runs/020-spares-clusters.png

spares-cluster-picture: spares-place
	@$(MAKE) --no-print-directory $(SPARES_CLUSTER_PICTURE)

$(SPARES_CLUSTER_PICTURE): $(SPARES)/detail.def flow/spares_picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=3.3 \
		$(OPENROAD) -gui -no_splash -exit flow/spares_picture.tcl >$(SPARES)/logs/picture_clusters.log 2>&1 || \
		{ tail -20 $(SPARES)/logs/picture_clusters.log; exit 1; }
	@grep -h "^picture: " $(SPARES)/logs/picture_clusters.log
