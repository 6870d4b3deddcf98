# Release 1.1: a functional ECO on release 1.0's routed database

ECO_NAME := eco1
ECO := $(BUILD)/pda_eco1
ECO_PATCH := eco/release_1_1.patch
ECO_DEFINITION := eco/release_1_1.tcl
ECO_DESIGN := eco/pda_eco1.json
ECO_SRC := $(ECO)/src
ECO_RTL := $(shell jq -r '.files[]' $(ECO_DESIGN))
ECO_NETLIST := $(ECO)/synth/$(DESIGN_TOP).v
# Release 1.0's layout, which the ECO starts from
RELEASE_LAYOUT := $(BUILD)/pda
ECO_SIGNOFF_LOG := $(BUILD)/signoff-pda_eco1.log

# Make targets inside the ECO's folder, where the ECO stage stands in for the routing stage
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT=$(ECO) NETLIST=$(ECO_NETLIST) DESIGN_JSON=$(ECO_DESIGN) ECO_FOLDER=1

.PHONY: eco-src eco-synth eco eco-final eco-signoff eco-own-checks eco-picture

# Patched copy of the RTL, testbench, model and cases
eco-src: $(ECO_SRC)/applied

$(ECO)/src.sha256: stamp_always
	$(call renew_stamp,$(ECO_PATCH) $(shell find rtl tb model tests -type f | sort),copy of rtl tb model tests)

$(ECO_SRC)/applied: $(ECO)/src.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@patch -p1 -s -d $(ECO_SRC) <$(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@touch $@
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

$(ECO_RTL): $(ECO_SRC)/applied ;

# Synthesis of the patched RTL, the reference netlist of the ECO
eco-synth: $(ECO_NETLIST)

$(ECO)/synth/synth.sha256: stamp_always $(ECO_SRC)/applied
	$(call renew_stamp,$(ECO_RTL) $(ECO_DESIGN) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SLOW_LIBS),LANES=$(LANES) $(shell $(SYNTH) --version))

$(ECO_NETLIST): $(ECO)/synth/synth.sha256
	@echo "synth: patched $(DESIGN_TOP), log in $(ECO)/synth/synth.log"
	@$(call synth_run,$(ECO)/synth,$(ECO_RTL)) >$(ECO)/synth/synth.log 2>&1 || \
		{ tail -20 $(ECO)/synth/synth.log; echo "synth: failed"; exit 1; }
	@tail -1 $(ECO)/synth/synth.log

# The reference netlist as Tcl lists, for the ECO stage
$(ECO)/reference.sha256: stamp_always $(ECO_NETLIST)
	$(call renew_stamp,$(ECO_NETLIST) flow/eco_reference.tcl $(LAYOUT_FLOW) flow/settings.tcl,$(PNR_VERSION))

$(ECO)/reference.tcl: $(ECO)/reference.sha256
	@mkdir -p $(ECO)/logs
	@BUILD_DIR=$(ECO) ECO_REFERENCE=$(ECO_NETLIST) $(PNR_RUN) flow/eco_reference.tcl >$(ECO)/logs/eco_reference.log 2>&1 || \
		{ tail -20 $(ECO)/logs/eco_reference.log; echo "eco: reading the reference failed"; exit 1; }
	@grep -h "^eco: " $(ECO)/logs/eco_reference.log

# The ECO stage: edit, place, repair and route release 1.0's routed database before fill
ifndef ECO_FOLDER
eco: $(ECO)/route.odb

$(ECO)/route.sha256: stamp_always $(ECO)/reference.tcl $(RELEASE_LAYOUT)/route.odb
	$(call renew_stamp,flow/eco.tcl $(LAYOUT_FLOW) flow/settings.tcl $(SDC_FILES) $(ECO_DEFINITION) $(ECO)/reference.tcl \
		$(RELEASE_LAYOUT)/route.odb,$(PNR_VERSION) $(ECO_NAME))

$(ECO)/route.odb: $(ECO)/route.sha256
	@mkdir -p $(ECO)/logs
	@echo "layout: ECO $(ECO_NAME) on $(RELEASE_LAYOUT)/route.odb, log in $(ECO)/logs/eco.log"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO) ECO_START=$(RELEASE_LAYOUT)/route.odb ECO_NAME=$(ECO_NAME) ECO_DEFINITION=$(ECO_DEFINITION) \
		$(PNR_RUN) flow/eco.tcl >$(ECO)/logs/eco.log 2>&1 || \
		{ tail -30 $(ECO)/logs/eco.log; echo "layout: ECO failed"; exit 1; }; \
	grep -h "^eco: \|^timing: " $(ECO)/logs/eco.log | grep -v " is the reference's " || true; \
	echo "layout: ECO took $$(( $$(date +%s) - start )) s"
endif

# Fill, final layout, GDS and hand-off views of the ECO
eco-final: $(ECO)/route.odb
	@$(ECO_MAKE) final gds views

# Sign-off of the ECO and the project's own checks on its final layout
eco-signoff: eco-final
	@echo "signoff: ECO $(ECO_NAME), log in $(ECO_SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(ECO_SIGNOFF_LOG) 2>&1; status=$$?; \
		tail -3 $(ECO_SIGNOFF_LOG); \
		echo "signoff: the project's own checks on the ECO's final layout"; \
		$(MAKE) --no-print-directory eco-own-checks || status=1; \
		exit $$status

eco-own-checks: eco-final
	@$(ECO_MAKE) own-checks

# Picture of the ECO's region, with its added cells highlighted
# Highlights are drawn only by the layout viewer's window, which runs here without a display.
eco-picture: doc/eco_region.png

doc/eco_region.png: $(ECO)/final/$(DESIGN_TOP).def flow/eco_picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_REPORT=$(ECO)/reports/eco.txt PICTURE_FILE=$@ \
		PICTURE_RESOLUTION=0.4 PICTURE_MARGIN=10 PICTURE_RADIUS=250 \
		$(OPENROAD) -gui -no_splash -exit flow/eco_picture.tcl >$(ECO)/logs/eco_picture.log 2>&1 || \
		{ tail -20 $(ECO)/logs/eco_picture.log; exit 1; }
	@grep -h "^picture: " $(ECO)/logs/eco_picture.log
