# Tool rules of the revision's ECO stage

REVISION_ECO_SCRIPTS := flow/settings.tcl flow/revision_settings.tcl flow/open.tcl flow/revision_eco.tcl flow/timing.tcl flow/reports.tcl \
                        flow/route_reports.tcl

$(REVISION_ECO_DIR)/inputs.sha: $(REVISION_DIR)/patch.txt $(FINAL_DIR)/$(DESIGN).gds $(SDC_FILE) $(REVISION_ECO_SCRIPTS) \
                                tools/tools.mk tools/revision.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

# patch, place and route the revision on the release's routed database
$(REVISION_ECO_DIR)/$(DESIGN).odb $(REVISION_ECO_DIR)/$(DESIGN).def &: $(REVISION_ECO_DIR)/inputs.sha
	REVISION_ECO_DIR=$(REVISION_ECO_DIR) REVISION_START=$(FINAL_DIR)/$(DESIGN).odb REVISION_PATCH=$(REVISION_DIR)/patch.txt \
	    REVISION_PREFIX=$(REVISION_PREFIX) $(LAYOUT) -log $(REVISION_ECO_DIR)/eco.log flow/revision_eco.tcl
	STAGE_DIR=$(REVISION_ECO_DIR) $(LAYOUT) -log $(REVISION_ECO_DIR)/timing.log flow/timing.tcl
