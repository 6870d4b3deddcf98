# PDA block

include tools/tools.mk
include tools/pnr.mk

OPENROAD ?= openroad
LAYOUT := $(BUILD)/pda
# A speed grade's or a derivative's own settings, where its make call names them
GRADE_SETTINGS ?=
# A released layout whose pins the grade takes over
PIN_REFERENCE ?=
export PIN_REFERENCE
# OpenROAD extracts the routed clock trees where the layout repairs their slew
export OPENROAD
LAYOUT_FLOW := flow/setup.tcl flow/spares.tcl $(PNR_HOOKS) $(GRADE_SETTINGS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

export BUILD_DIR := $(LAYOUT)
export NETLIST
export SDC_FILE := $(FUNC_SDC)
export PLATFORM_DIR
export FLOW_HOOKS := $(PNR_HOOKS)
export GRADE_SETTINGS
# Layout leaves scan_en free, so that repairs see the shift paths; sign-off reads the constraints
# with scan_en held, so every sign-off call takes it out again
export SCAN_EN_FREE := 1

.PHONY: floorplan place cts route final gds views signoff signoff-release congestion route-usage worst-paths pictures ci-flow check-floorplan check-floorplan-fails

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
# In an ECO's folder the ECO stage makes route.odb, and only the stages after it run there.
ifndef ECO_FOLDER
$(eval $(call layout_stage,floorplan,$(NETLIST),Floorplan Global))
$(LAYOUT)/floorplan_regions.tcl: $(LAYOUT)/floorplan.odb ;
$(eval $(call layout_stage,pins,$(LAYOUT)/floorplan.odb $(LAYOUT)/floorplan_regions.tcl $(PIN_REFERENCE),Pins Bit))
$(eval $(call layout_stage,grid,$(LAYOUT)/pins.odb,Power))
$(eval $(call layout_stage,scan,$(LAYOUT)/grid.odb,Scan))
$(eval $(call layout_stage,slices,$(LAYOUT)/scan.odb $(LAYOUT)/floorplan_regions.tcl,Floorplan Bit))
$(eval $(call layout_stage,global,$(LAYOUT)/slices.odb,Global))
$(eval $(call layout_stage,stitch,$(LAYOUT)/global.odb,Scan))
$(eval $(call layout_stage,detail,$(LAYOUT)/stitch.odb,Detailed))
$(eval $(call layout_stage,cts,$(LAYOUT)/detail.odb,Clock))
$(eval $(call layout_stage,route,$(LAYOUT)/cts.odb flow/clock_slew.tcl flow/open_extract.tcl,Clock Routing))
endif
# In a metal-only ECO's folder the ECO makes final.odb from another layout's final DEF.
ifndef METAL_ECO_FOLDER
$(eval $(call layout_stage,fill,$(LAYOUT)/route.odb,Fill))
$(eval $(call layout_stage,final,$(LAYOUT)/fill.odb,Fill))
endif
$(LAYOUT)/stitch.def: $(LAYOUT)/stitch.odb ;
$(LAYOUT)/detail.def: $(LAYOUT)/detail.odb ;

floorplan: $(LAYOUT)/slices.odb

place: $(LAYOUT)/detail.odb

cts: $(LAYOUT)/cts.odb

route: $(LAYOUT)/route.odb

# Final layout, netlist, constraints and parasitics
FINAL := $(LAYOUT)/final
$(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).v: $(LAYOUT)/final.odb ;

final: $(FINAL)/$(DESIGN_TOP).def

# GDS of the routed block with the kit's cells and memories
MACROS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# The memories' layouts hold empty placeholder cells.
EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$\d+)?

gds: $(FINAL)/$(DESIGN_TOP).gds

$(FINAL)/$(DESIGN_TOP).gds: $(FINAL)/$(DESIGN_TOP).def scripts/merge_gds.py
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --map $(PLATFORM_DIR)/sg13g2.map --lef $(KIT_LEF) --gds $(KIT_GDS) \
		--top $(DESIGN_TOP) --allow-empty '$(EMPTY_CELLS)' --out $@.tmp.gds >$(LAYOUT)/logs/gds.log 2>&1 || \
		{ tail -5 $(LAYOUT)/logs/gds.log; echo "gds: failed"; exit 1; }; \
	mv $@.tmp.gds $@; grep -h "^gds: wrote" $(LAYOUT)/logs/gds.log; echo "gds: took $$(( $$(date +%s) - start )) s"

# Every check of sign-off on the finished block
SIGNOFF_LOG := $(BUILD)/signoff-pda.log
SIGNOFF_CORES ?= 4
# Extra options of the sign-off command, such as --record or --release
SIGNOFF_FLAGS ?=

# Release 1.0, the 100 MHz grade, the four-lane derivative, the spare-cell base and release 1.5's two layouts side by
# side, each on four cores, and then the released final layouts against their recorded checksums
# Each one's lines are shown once it ends, and every one runs to its end whatever the others give. The ECOs of
# releases 1.1 and 1.4.1 are left out, since release 1.5's layouts replace them (README, Releases).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j6 -k --output-sync=target signoff-release grade-signoff lanes4-signoff \
		spares-signoff r15-signoff r15l-signoff || status=1; \
	$(MAKE) --no-print-directory check-released || status=1; \
	exit $$status

signoff-release: final gds views
	@echo "signoff: release 1.0, log in $(SIGNOFF_LOG)"
	@env -u SCAN_EN_FREE signoff run signoff/pda.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOG) 2>&1; status=$$?; tail -3 $(SIGNOFF_LOG); \
		echo "signoff: the project's own checks on the final layout"; \
		$(MAKE) --no-print-directory own-checks || status=1; \
		exit $$status

# Final DEFs of the released layouts that make signoff builds, which a change to a shared flow script must leave
# byte-equal
RELEASED_DEFS := 1080b502158e9aad333072aea181cd0c77bc01c59c0c1e5a6b68106afc33edcf:$(BUILD)/pda/final/$(DESIGN_TOP).def \
	a95cddd053fe09a1f99a15debd489618e37a53de3ed0b4c404f626d1e7c69a7c:$(BUILD)/pda_100/final/$(DESIGN_TOP).def \
	51445322d7953ae7106f6d3c65656006f32923a39bdbd21406077f741cfc8afd:$(BUILD)/pda_lanes4/final/$(DESIGN_TOP).def \
	9c2cf3c1dd99845a1c24b31f6d40ea0aa845961ca38210180cb4fc36e4ca7efa:$(BUILD)/pda_spares/final/$(DESIGN_TOP).def \
	455f2ceba8755959499325a2f24ec19d8d9d90ab49169b287cb13274e0b3cd4a:$(BUILD)/pda_15/final/$(DESIGN_TOP).def \
	e7eb9419827f209a4be4e443bce2ccda908adc9341fb76f7e816ba520b2c5dcf:$(BUILD)/pda_lanes4_15/final/$(DESIGN_TOP).def

.PHONY: check-released check-released-fails

check-released:
	@failed=0; \
	for entry in $(RELEASED_DEFS); do \
		sum=$${entry%%:*}; def=$${entry#*:}; \
		if [ ! -f $$def ]; then echo "released: $$def is missing"; failed=1; continue; fi; \
		actual=$$(sha256sum $$def | cut -c1-64); \
		if [ "$$actual" = "$$sum" ]; then echo "released: $$def sha256 $$(echo $$sum | cut -c1-8)... as released"; \
		else echo "released: $$def sha256 $$(echo $$actual | cut -c1-8)..., released $$(echo $$sum | cut -c1-8)... FAIL"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "RELEASED PASS: every released final DEF is byte-equal" || { echo "RELEASED FAIL"; exit 1; }

# Release 1.0's checksum against the derivative's final DEF must fail
check-released-fails:
	@$(MAKE) --no-print-directory check-released \
		RELEASED_DEFS=1080b502158e9aad333072aea181cd0c77bc01c59c0c1e5a6b68106afc33edcf:$(BUILD)/pda_lanes4/final/$(DESIGN_TOP).def \
		>$(BUILD)/check_released_fails.log 2>&1 && { cat $(BUILD)/check_released_fails.log; echo "check-released-fails: passed"; exit 1; }; \
		grep -h "FAIL" $(BUILD)/check_released_fails.log; echo "check-released-fails: fails as it must"

# The project's own checks on the final layout, which the sign-off command does not make
OWN_CHECKS := check-floorplan check-slices check-scan check-x check-tm2 report-clocks read-views

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check CHECK_DEF=$(LAYOUT)/final/pda_top.def; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "own-checks: $$check FAILED"; \
		fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Global route estimate and macro paths of the placed layout
congestion: $(LAYOUT)/detail.odb
	@echo "congestion: routing the placed layout globally"
	@$(PNR_RUN) flow/congestion.tcl >$(LAYOUT)/logs/congestion.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(LAYOUT)/logs/congestion.log
	@grep -h "Tightest area\|^worst slack\|^tns" $(LAYOUT)/logs/congestion.log | sort -u

# Usage of each layer by region in the routing stage's first global route
route-usage: $(LAYOUT)/cts.odb flow/route_usage.tcl
	@echo "route-usage: routing the clock tree stage globally"
	@$(PNR_RUN) flow/route_usage.tcl >$(LAYOUT)/logs/route_usage.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/route_usage.log; exit 1; }
	@grep -h "^usage: " $(LAYOUT)/logs/route_usage.log

# Five worst setup endpoints at the slow corner and hold endpoints at the fast, in each mode
WORST_CASES := func:slow:setup func:fast:hold shift:slow:setup shift:fast:hold

# WORST_TO="PATTERN ..." takes the endpoints, pins or ports, that the patterns name instead, and WORST_FROM the
# startpoints.
worst-paths: $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).slow.spef scripts/worst_paths.tcl
	@mkdir -p $(LAYOUT)/reports
	@for case in $(WORST_CASES); do \
		set -- $$(echo $$case | tr : ' '); \
		sdc=$(SHIFT_SDC); [ $$1 = func ] && sdc=$(FUNC_SDC); \
		WORST_MODE=$$1 WORST_SDC=$$sdc WORST_CORNER=$$2 WORST_CHECK=$$3 WORST_DIR=$(FINAL) $(if $(WORST_TO),WORST_TO="$(WORST_TO)") $(if $(WORST_FROM),WORST_FROM="$(WORST_FROM)") \
			$(OPENROAD) -no_splash -exit scripts/worst_paths.tcl >$(LAYOUT)/logs/worst_$$1_$$3.log 2>&1 || \
			{ tail -5 $(LAYOUT)/logs/worst_$$1_$$3.log; exit 1; }; \
		grep -h "^worst: " $(LAYOUT)/logs/worst_$$1_$$3.log; \
	done | tee $(LAYOUT)/reports/worst_paths.txt

# Pictures of the placed and the routed layout for the documents
pictures: doc/layout_placed.png doc/layout_routed.png

doc/layout_routed.png: $(FINAL)/$(DESIGN_TOP).def flow/picture.tcl
	@echo "pictures: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=3.5 \
		$(OPENROAD) -no_splash -exit flow/picture.tcl >$(LAYOUT)/logs/picture_routed.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/picture_routed.log; exit 1; }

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
include mk/views.mk
include mk/checks.mk
include mk/bench.mk
include mk/ci.mk
include mk/eco.mk
include mk/grade.mk
include mk/lanes4.mk
include mk/spares.mk
include mk/eco2.mk
include mk/r15.mk
include mk/timed.mk

# The lane count that make passes to synthesis and the checks must be the default in the top's RTL, which the
# sign-off command reads without overrides
LANES_DEFAULT = $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\)$$/\1/p' $(filter %/$(DESIGN_TOP).sv,$(RTL_FILES)))

.PHONY: lanes-guard

lanes-guard:
	@[ "$(LANES_DEFAULT)" = "$(LANES)" ] || \
		{ echo "lanes: make's lane count $(LANES) differs from the default $(or $(LANES_DEFAULT),none) of $(filter %/$(DESIGN_TOP).sv,$(RTL_FILES))"; exit 1; }
