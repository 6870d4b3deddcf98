# Hand-off views

# LEF abstract and timing models, each in a session of its own
VIEWS := $(FINAL)/$(DESIGN_TOP).lef $(FINAL)/$(DESIGN_TOP)_slow.lib $(FINAL)/$(DESIGN_TOP)_fast.lib

views: $(VIEWS) $(FINAL)/$(DESIGN_TOP).v

$(FINAL)/$(DESIGN_TOP).lef: $(FINAL)/$(DESIGN_TOP).def flow/views.tcl
	@echo "views: LEF abstract, log in $(LAYOUT)/logs/views_lef.log"
	@VIEW=lef $(PNR_RUN) flow/views.tcl >$(LAYOUT)/logs/views_lef.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/views_lef.log; exit 1; }

# The models are timed with the constraints in their sign-off form.
$(FINAL)/$(DESIGN_TOP)_%.lib: $(FINAL)/$(DESIGN_TOP).def flow/views.tcl $(SDC_FILES)
	@echo "views: $* corner model, log in $(LAYOUT)/logs/views_$*.log"
	@env -u SCAN_EN_FREE VIEW=$* $(PNR_RUN) flow/views.tcl >$(LAYOUT)/logs/views_$*.log 2>&1 || \
		{ tail -20 $(LAYOUT)/logs/views_$*.log; exit 1; }
