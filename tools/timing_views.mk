# Timing view rules of the Assabet-NCC build

TIMING_VIEWS_LAYOUT := THREADS=$(TIMING_VIEWS_THREADS) laypnr -no_splash -threads $(TIMING_VIEWS_THREADS) -exit

# Run a layout script into a log and show its own lines, or the log's end if
# it fails: $(call timing_views_run,SCRIPT,LOG,PREFIX).
timing_views_run = $(TIMING_VIEWS_LAYOUT) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; grep "^$(3):" $(2)

# Extract the final layout and scale a copy for each corner. The flow writes
# the final folder whole with its GDS, so the views follow that GDS.
$(VIEW_SPEFS) &: $(FINAL_DIR)/$(DESIGN).gds flow/timing_model_extract.tcl $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $(TIMING_VIEWS_DIR)/parasitics
	$(call timing_views_run,flow/timing_model_extract.tcl,$(TIMING_VIEWS_DIR)/extract.log,extraction)

# write the model and time its ports flat, at one corner
define timing_views_corner
$(HANDOFF_DIR)/$(DESIGN)_$(1).lib: $(TIMING_VIEWS_DIR)/parasitics/$(DESIGN)_$(1).spef $(MODEL_SDC) \
                                   flow/timing_model.tcl $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_CORNER=$(1) MODEL_SDC=$(MODEL_SDC) LIB_FILE=$$@ \
	    $$(call timing_views_run,flow/timing_model.tcl,$(TIMING_VIEWS_DIR)/model_$(1).log,model)

$(TIMING_CHECK_DIR)/flat_$(1).tsv: $(TIMING_VIEWS_DIR)/parasitics/$(DESIGN)_$(1).spef $(MODEL_SDC) \
                                   flow/timing_model_check.tcl $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_CORNER=$(1) MODEL_SDC=$(MODEL_SDC) FLAT_FILE=$$@ \
	    $$(call timing_views_run,flow/timing_model_check.tcl,$(TIMING_CHECK_DIR)/flat_$(1).log,check)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_views_corner,$(corner))))

# measure the mean clock arrivals of one mode at one corner
define timing_views_arrivals
$(TIMING_VIEWS_DIR)/arrivals/$(1)_$(2).tsv: $(TIMING_VIEWS_DIR)/parasitics/$(DESIGN)_$(2).spef $(SDC_FILE) \
                                           flow/timing_model_arrivals.tcl $(TIMING_VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	SDC_MODE=$(1) VIEW_CORNER=$(2) ARRIVAL_FILE=$$@ \
	    $$(call timing_views_run,flow/timing_model_arrivals.tcl,$(TIMING_VIEWS_DIR)/arrivals/$(1)_$(2).log,arrivals)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_views_arrivals,$(mode),$(corner)))))
