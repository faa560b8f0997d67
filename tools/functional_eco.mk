# Tool rules of the functional ECO stage

FUNCTIONAL_ECO_SCRIPTS := flow/settings.tcl flow/functional_eco_settings.tcl flow/open.tcl flow/functional_eco.tcl \
                          flow/timing.tcl flow/reports.tcl flow/route_reports.tcl

$(FUNCTIONAL_ECO_STAGE_DIR)/inputs.sha: $(FUNCTIONAL_ECO_DIR)/patch.txt $(FUNCTIONAL_ECO_BASE)/$(DESIGN).odb $(SDC_FILE) \
                                        $(FUNCTIONAL_ECO_SCRIPTS) tools/tools.mk tools/functional_eco.mk tools/layout_hook.tcl FORCE
	$(call update_stamp)

# patch, place and route the ECO on the base's routed database
$(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).odb $(FUNCTIONAL_ECO_STAGE_DIR)/$(DESIGN).def &: $(FUNCTIONAL_ECO_STAGE_DIR)/inputs.sha
	FUNCTIONAL_ECO_STAGE_DIR=$(FUNCTIONAL_ECO_STAGE_DIR) FUNCTIONAL_ECO_START=$(FUNCTIONAL_ECO_BASE)/$(DESIGN).odb \
	    FUNCTIONAL_ECO_PATCH_FILE=$(FUNCTIONAL_ECO_DIR)/patch.txt \
	    $(LAYOUT) -log $(FUNCTIONAL_ECO_STAGE_DIR)/eco.log flow/functional_eco.tcl
	STAGE_DIR=$(FUNCTIONAL_ECO_STAGE_DIR) $(LAYOUT) -log $(FUNCTIONAL_ECO_STAGE_DIR)/timing.log flow/timing.tcl
