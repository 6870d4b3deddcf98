# PDA block

include tools/tools.mk
include tools/pnr.mk

OPENROAD ?= openroad
LAYOUT := $(BUILD)/pda
LAYOUT_FLOW := flow/setup.tcl $(PNR_HOOKS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

export BUILD_DIR := $(LAYOUT)
export NETLIST
export SDC_FILE := $(FUNC_SDC)
export PLATFORM_DIR
export FLOW_HOOKS := $(PNR_HOOKS)
# Layout leaves scan_en free, so that repairs see the shift paths
export SCAN_EN_FREE := 1

.PHONY: floorplan place congestion pictures ci-flow check-floorplan check-floorplan-fails

# Checksum of the common settings and the named sections of the settings file
settings_sum = $(shell for section in Design Libraries $(1); do sed -n "/^# $$section/,/^$$/p" flow/settings.tcl; done | \
	sha256sum | cut -c1-16)

# Run one layout stage when the checksums of its inputs change
define layout_stage
$(LAYOUT)/$(1).sha256: stamp_always $(2)
	$$(call renew_stamp,flow/$(1).tcl $(LAYOUT_FLOW) $(SDC_FILES) $(2),$$(PNR_VERSION) settings $$(call settings_sum,$(3)))

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sha256
	@mkdir -p $(LAYOUT)/logs
	@echo "layout: $(1), log in $(LAYOUT)/logs/$(1).log"
	@start=$$$$(date +%s); \
	$$(PNR_RUN) flow/$(1).tcl >$(LAYOUT)/logs/$(1).log 2>&1 || \
		{ tail -30 $(LAYOUT)/logs/$(1).log; echo "layout: $(1) failed"; exit 1; }; \
	grep -h "^[a-z]*: " $(LAYOUT)/logs/$(1).log | grep -v "^setup: saved" || true; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Stages, the files each one reads and its sections of the settings
$(eval $(call layout_stage,floorplan,$(NETLIST),Floorplan))
$(LAYOUT)/floorplan_regions.tcl: $(LAYOUT)/floorplan.odb ;
$(eval $(call layout_stage,pins,$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan_regions.tcl,Pins))
$(eval $(call layout_stage,grid,$(LAYOUT)/pins.odb,Power))
$(eval $(call layout_stage,scan,$(LAYOUT)/grid.odb,Scan))
$(eval $(call layout_stage,slices,$(LAYOUT)/scan.odb $(LAYOUT)/floorplan_regions.tcl,Floorplan Bit))
$(eval $(call layout_stage,global,$(LAYOUT)/slices.odb,Global))
$(eval $(call layout_stage,stitch,$(LAYOUT)/global.odb,Scan))
$(eval $(call layout_stage,detail,$(LAYOUT)/stitch.odb,Detailed))
$(LAYOUT)/stitch.def: $(LAYOUT)/stitch.odb ;
$(LAYOUT)/detail.def: $(LAYOUT)/detail.odb ;

floorplan: $(LAYOUT)/slices.odb

place: $(LAYOUT)/detail.odb

# Global route estimate and macro paths of the placed layout
congestion: $(LAYOUT)/detail.odb
	@echo "congestion: routing the placed layout globally"
	@$(PNR_RUN) flow/congestion.tcl >$(LAYOUT)/logs/congestion.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(LAYOUT)/logs/congestion.log
	@grep -h "Tightest area\|^worst slack\|^tns" $(LAYOUT)/logs/congestion.log | sort -u

# Picture of the placed layout for the documents
pictures: doc/layout_placed.png

doc/layout_placed.png: $(LAYOUT)/detail.def flow/picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=3.5 \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >$(LAYOUT)/logs/picture.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/picture.log; exit 1; }

# Synthesis through global placement, stopped by a constraint or layout fault
# The checks read the constraints as sign-off does, with scan_en held.
ci-flow: $(LAYOUT)/stitch.odb
	@echo "ci-flow: checking the constraints and the global placement"
	@env -u SCAN_EN_FREE $(PNR_RUN) flow/ci_checks.tcl >$(LAYOUT)/logs/ci_checks.log 2>&1; status=$$?; \
		grep -h "^check" $(LAYOUT)/logs/ci_checks.log; \
		[ $$status -eq 0 ] || { tail -5 $(LAYOUT)/logs/ci_checks.log; echo "ci-flow: failed"; exit 1; }

# Floorplan and scan targets on the placed layout
CHECK_DEF ?= $(LAYOUT)/detail.def

check-floorplan: $(CHECK_DEF)
	@mkdir -p $(LAYOUT)/logs
	@CHECK_DEF=$(CHECK_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
		>$(LAYOUT)/logs/check_floorplan.log 2>&1; status=$$?; \
		grep -h "^check" $(LAYOUT)/logs/check_floorplan.log; \
		[ $$status -eq 0 ] || { tail -3 $(LAYOUT)/logs/check_floorplan.log | grep -v "^check"; exit 1; }

# The check must fail on a rotated bank and on a pin moved to the wrong edge, each in its own check
check-floorplan-fails: $(LAYOUT)/detail.def
	@mkdir -p $(LAYOUT)/cases
	@for case in rotated_bank:macros moved_pin:pins; do \
		name=$${case%%:*}; check=$${case##*:}; \
		tclsh tests/cases/bad_floorplan.tcl $$name $(LAYOUT)/detail.def $(LAYOUT)/cases/$$name.def || exit 1; \
		CHECK_DEF=$(LAYOUT)/cases/$$name.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
			>$(LAYOUT)/cases/$$name.log 2>&1 && { echo "check-floorplan-fails: $$name passed the check"; exit 1; }; \
		grep -q "^check $$check .* FAIL" $(LAYOUT)/cases/$$name.log && grep -q "^check slices " $(LAYOUT)/cases/$$name.log || \
			{ tail -5 $(LAYOUT)/cases/$$name.log; echo "check-floorplan-fails: $$name did not fail the $$check check"; exit 1; }; \
		grep -h "FAIL" $(LAYOUT)/cases/$$name.log; \
		echo "check-floorplan-fails: $$name fails as it must"; \
	done
