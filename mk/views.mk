# Hand-off views

STA ?= sta
VIEW_DIR := $(LAYOUT)/views/$(DESIGN_TOP)
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
# The view sessions take the thread count of the make call, which the layout stages' settings would override.
VIEW_THREADS = $(PNR_THREADS)

.PHONY: read-views read-views-fails

# Every file that the chip integration owner receives
SPEF_FILES := $(foreach corner,$(VIEW_CORNERS) nom,$(FINAL)/$(DESIGN_TOP).$(corner).spef)
SDC_VIEWS := $(foreach mode,$(VIEW_MODES),$(FINAL)/$(DESIGN_TOP).$(mode).sdc)
VIEWS := $(FINAL)/$(DESIGN_TOP).lef $(FINAL)/$(DESIGN_TOP)_slow.lib $(FINAL)/$(DESIGN_TOP)_fast.lib

views: $(VIEWS) $(SDC_VIEWS) $(FINAL)/$(DESIGN_TOP).v $(SPEF_FILES) $(FINAL)/$(DESIGN_TOP).gds

$(SPEF_FILES): $(LAYOUT)/final.odb ;

# LEF abstract and timing models, each in a session of its own
$(FINAL)/$(DESIGN_TOP).lef: $(FINAL)/$(DESIGN_TOP).def flow/views.tcl
	@echo "views: LEF abstract, log in $(LAYOUT)/logs/views_lef.log"
	@VIEW=lef VIEW_THREADS=$(VIEW_THREADS) $(PNR_RUN) flow/views.tcl >$(LAYOUT)/logs/views_lef.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/views_lef.log; exit 1; }

# The models are timed with the constraints in their sign-off form.
$(FINAL)/$(DESIGN_TOP)_%.lib: $(FINAL)/$(DESIGN_TOP).def $(FINAL)/$(DESIGN_TOP).%.spef flow/views.tcl $(SDC_FILES)
	@echo "views: $* corner model, log in $(LAYOUT)/logs/views_$*.log"
	@env -u SCAN_EN_FREE VIEW=$* VIEW_THREADS=$(VIEW_THREADS) $(PNR_RUN) flow/views.tcl >$(LAYOUT)/logs/views_$*.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/views_$*.log; exit 1; }

# Mean clock arrival of each mode and corner, with the constraints in their sign-off form
ARRIVALS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/arrival.$(mode).$(corner).tcl))
.SECONDARY: $(ARRIVALS)

# Constraints of each mode
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

$(VIEW_DIR)/arrival.%.tcl: $(FINAL)/$(DESIGN_TOP).def $(SPEF_FILES) flow/views_arrival.tcl $(SDC_FILES) $(SHIFT_SDC)
	@mkdir -p $(VIEW_DIR)
	@env -u SCAN_EN_FREE VIEW_MODE=$(basename $*) VIEW_CORNER=$(subst .,,$(suffix $*)) VIEW_THREADS=$(VIEW_THREADS) \
		VIEW_SDC=$(MODE_SDC_$(basename $*)) \
		$(PNR_RUN) flow/views_arrival.tcl >$(LAYOUT)/logs/views_arrival_$*.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/views_arrival_$*.log; exit 1; }
	@grep -h "^views: " $(LAYOUT)/logs/views_arrival_$*.log

# Standalone constraints of each mode, with the port delays resolved on this layout
$(FINAL)/$(DESIGN_TOP).func.sdc: $(FUNC_SDC)
$(FINAL)/$(DESIGN_TOP).shift.sdc: $(SHIFT_SDC)
$(FINAL)/$(DESIGN_TOP).%.sdc: constraints/common.sdc $(VIEW_DIR)/arrival.%.slow.tcl $(VIEW_DIR)/arrival.%.fast.tcl flow/views_sdc.tcl
	@tclsh flow/views_sdc.tcl $* $(MODE_SDC_$*) $(VIEW_DIR) $@ $(DESIGN_TOP)

# Read every view back in fresh sessions of the layout tool and the timer, one thread each
READ_DIR := $(LAYOUT)/reports/views
comma := ,
read_views = READ_TOP=$(DESIGN_TOP) READ_VIEWS=$(FINAL) READ_DIR=$(1) READ_LAYOUT="$(PNR) -exit -no_splash -threads 1" \
	READ_TIMER="$(OPENROAD) -exit -no_splash -threads 1" READ_STA="$(STA) -exit -no_splash -threads 1" \
	tclsh scripts/read_views.tcl

read-views: views
	$(call run_check,read,$(READ_DIR)/read_views.log,$(call read_views,$(READ_DIR)))

# A LEF with pix_valid moved from the west edge to the east must fail the pin table
read-views-fails: $(FINAL)/$(DESIGN_TOP).lef
	@mkdir -p $(READ_DIR)/cases
	@tclsh tests/cases/bad_lef.tcl pix_valid $< $(READ_DIR)/cases/moved_pin.lef
	$(call expect_failure,read-views-fails,$(READ_DIR)/cases/moved_pin.log,READ_PARTS=lef \
		READ_LEF=$(READ_DIR)/cases/moved_pin.lef $(call read_views,$(READ_DIR)/cases),^read:   pin pix_valid: DEF INPUT west Metal3$(comma) LEF INPUT east Metal3)
